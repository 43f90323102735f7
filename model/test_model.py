import math
import os
import random
import struct
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import combiner_model as model  # noqa: E402

CORDIC_BOUND = 4  # LSB of 2^14, worst case over all 65536 phase words


# ROUNDING AND SATURATION

def test_rne_against_fraction():
    # round() on a Fraction rounds half to even
    for s in range(1, 8):
        for x in range(-700, 701):
            assert model.rne(x, s) == round(Fraction(x, 1 << s)), (x, s)


def test_rne_ties():
    assert [model.rne(x, 1) for x in (-5, -3, -1, 1, 3, 5)] == [-2, -2, 0, 0, 2, 2]
    assert [model.rne(x, 2) for x in (-10, -6, -2, 2, 6, 10)] == [-2, -2, 0, 0, 2, 2]


def test_sat_edges():
    assert [model.sat(x, 11) for x in (-1025, -1024, 1023, 1024)] == [-1024, -1024, 1023, 1023]
    assert [model.sat(x, 12) for x in (-2049, -2048, 2047, 2048)] == [-2048, -2048, 2047, 2047]
    assert [model.sat(x, 16) for x in (-40000, -32768, 32767, 40000)] == [-32768, -32768, 32767, 32767]


# ALIGNMENT AND OFFSET

def test_align_examples():
    assert model.align(3, 0, 1) == 2
    assert model.align(5, 0, 1) == 2
    assert model.align(-3, 0, 1) == -2
    assert model.align(-5, 0, 1) == -2
    assert model.align(2047, 0, 1) == 1024
    assert model.align(12, 4, 7) == 2
    assert model.align(-1024, 0, 11) == 0
    assert model.align(-2048, 0, 11) == -1
    assert model.align(2047, 0, 15) == 0
    assert model.align(-777, 9, 9) == -777
    assert model.align(1023, 2, 1) == 2046
    assert model.align(1024, 2, 1) == 2047
    assert model.align(-1024, 2, 1) == -2048
    assert model.align(-1025, 2, 1) == -2048
    assert model.align(1, 15, 0) == 2047
    assert model.align(-1, 15, 0) == -2048


def test_offset_examples():
    assert model.offset(1, 16128) == 63
    assert model.offset(1, 16256) == 64
    assert model.offset(1, -16256 & 0xFFFF) == -64
    assert model.offset(1, 16384 + 128) == 64
    assert model.offset(3, -128 & 0xFFFF) == -2
    assert model.offset(31, 0x7FFF) == 3968
    assert model.offset(31, 0x8000) == -3968
    taps = [(n + 1, -n - 1) for n in range(model.TAPS)]
    assert model.shift(taps, 63) == [(0, 0)] * 63 + [(1, -1)]
    assert model.shift(taps, 62) == [(0, 0)] * 62 + [(1, -1), (2, -2)]
    assert model.shift(taps, -63) == [(64, -64)] + [(0, 0)] * 63
    assert model.shift(taps, 64) == [(0, 0)] * 64
    assert model.shift(taps, -65) == [(0, 0)] * 64
    assert model.shift(taps, 0) == taps


# CORDIC AND ROTATION

def test_cordic_against_math():
    worst = 0
    for theta in range(1 << 16):
        c, s = model.cordic(theta)
        angle = 2 * math.pi * theta / (1 << 16)
        worst = max(worst, abs(c - 16384 * math.cos(angle)), abs(s - 16384 * math.sin(angle)))
    assert worst <= CORDIC_BOUND, worst


def test_cordic_values():
    assert model.cordic(0) == (16384, 1)
    assert model.cordic(0x4000) == (-1, 16384)
    assert model.cordic(0x8000) == (-16384, -1)
    assert model.cordic(0xC000) == (1, -16384)
    assert model.cordic(0x2000) == (11585, 11586)


def test_rotate_full_scale():
    assert model.rotate(2047, 2047, *model.cordic(0x2000)) == (1023, 0)
    assert model.rotate(-2048, -2048, *model.cordic(0x2000)) == (-1024, 0)
    assert model.rotate(-2048, -2048, *model.cordic(0)) == (-1024, -1024)
    assert model.rotate(2047, 2047, *model.cordic(0)) == (1023, 1023)
    assert model.rotate(2046, 0, *model.cordic(0)) == (1023, 0)
    assert model.rotate(-2048, 0, *model.cordic(0)) == (-1024, 0)
    # One rounding of the summed products, not one per product
    assert model.rotate(-2047, 1, *model.cordic(0)) == (-1023, 1)
    assert model.rotate(1, 1, *model.cordic(0x2000)) == (1, 0)


def test_rotate_against_complex():
    rng = random.Random(5)
    for _ in range(20000):
        yi = rng.randint(-2048, 2047)
        yq = rng.randint(-2048, 2047)
        theta = rng.getrandbits(16)
        zi, zq = model.rotate(yi, yq, *model.cordic(theta))
        exact = complex(yi, yq) * complex(math.cos(2 * math.pi * theta / 65536),
                                          -math.sin(2 * math.pi * theta / 65536)) / 2
        assert abs(zi - max(-1024, min(1023, exact.real))) <= 1.0, (yi, yq, theta)
        assert abs(zq - max(-1024, min(1023, exact.imag))) <= 1.0, (yi, yq, theta)


# SHORT FLOAT

def short_float_from_double(p):
    # Round the binary64 pattern, which holds any 32-bit integer exactly, once at 7 fraction bits.
    bits = struct.unpack(">Q", struct.pack(">d", float(p)))[0]
    dropped = 52 - 7
    kept = bits >> dropped
    remainder = bits & ((1 << dropped) - 1)
    half = 1 << (dropped - 1)
    if remainder > half or (remainder == half and kept & 1):
        kept += 1
    exponent = (kept >> 7) - 1023 + 127
    return (exponent << 7) | (kept & 0x7F)


def short_float_from_single(p):
    bits = struct.unpack(">I", struct.pack(">f", float(p)))[0]
    kept = bits >> 16
    remainder = bits & 0xFFFF
    if remainder > 0x8000 or (remainder == 0x8000 and kept & 1):
        kept += 1
    return kept


def test_short_float_against_struct():
    rng = random.Random(7)
    values = list(range(1, 5000))
    values += [(1 << m) + delta for m in range(8, 32) for delta in (-2, -1, 0, 1, 2)]
    values += [(1 << m) + (1 << (m - 8)) * t for m in range(8, 32) for t in (1, 3, 5, 255)]
    values += [rng.getrandbits(rng.randint(1, 31)) or 1 for _ in range(20000)]
    values.append(1 << 31)
    for p in values:
        assert model.short_float(p) == short_float_from_double(p), p
        if p < 1 << 24:
            assert model.short_float(p) == short_float_from_single(p), p
    assert model.short_float(0) == 0


def test_short_float_examples():
    assert model.short_float(1) == 0x3F80
    assert model.short_float(257) == 0x4380
    assert model.short_float(259) == 0x4382
    assert model.short_float(2045) == 0x4500
    assert model.short_float(1 << 31) == 0x4F00


# PEAK, FIRST PATH AND DRIFT ORDER

def test_first_path_threshold():
    peak = 2 * 1024 * 1024
    assert model.first_path([0, 1 << 20, (1 << 20) + 1, peak], 128, peak) == 2
    assert model.first_path([0, 5, peak], 0, peak) == 1
    assert model.first_path([1, 5, peak], 0, peak) == 0
    assert model.first_path([peak - 1, peak], 255, peak) == 0
    assert model.first_path([peak - 8192, peak], 255, peak) == 1
    assert model.first_path([0] * 64, 0, 0) is None


def test_drift_order_rule():
    assert model.next_order(3, 7) == (0, 1, 2, 4, 5, 6, 3, 7)
    assert model.next_order(0, 7) == (1, 2, 3, 4, 5, 6, 0, 7)
    assert model.next_order(6, 7) == tuple(range(8))


# PORT BEHAVIOUR

def tap_word(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


def fragment(k, e, first, final, taps):
    beats = [(0x81000000 | (first << 23) | (final << 22) | (k << 16) | e, 0)]
    beats += [(tap_word(i, q), int(n == 63)) for n, (i, q) in enumerate(taps)]
    return beats


def test_single_tap_report():
    taps = [(0, 0)] * 64
    taps[40] = (-2048, -2048)
    taps[30] = (-2048, -100)
    taps[20] = (2046, 0)
    beats = [(0x82000000, 0), (0x00010080, 1)]
    beats += fragment(0, 0, 1, 1, taps)
    out = model.run(beats)
    assert len(out) == 67 and [last for _, last in out] == [0] * 66 + [1]
    assert out[0][0] == 0x83000000 | (40 << 11) | (30 << 5) | (1 << 4)
    assert out[1][0] == (0x4A00 << 16) | (128 << 8) | 1
    assert out[2][0] == 0
    assert out[3 + 20][0] == 0x03FF0000
    assert out[3 + 30][0] == 0xFC00FFCE
    assert out[3 + 40][0] == 0xFC00FC00


def test_packet_errors_counted():
    taps = [(8, 8)] * 64
    beats = [(0x12345678, 0)]
    beats += fragment(1, 0, 1, 1, taps)[:11] + [(tap_word(1, 1), 1)]
    beats += [(0x81C00000, 1), (0x85000000, 1), (0x90000000, 0), (0x1, 0), (0x2, 1)]
    beats += fragment(2, 3, 0, 0, taps)
    beats += fragment(3, 0, 1, 0, taps)
    beats += fragment(4, 0, 1, 1, taps)
    model_run = model.Combiner()
    for tdata, tlast in beats:
        model_run.push(tdata, tlast)
    assert len(model_run.reports) == 1
    report = model_run.reports[0]
    assert (report.discards, report.restarts, report.drops, report.overflows) == (1, 1, 4, 1)
    assert report.fragments == 1


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print("PASS " + test.__name__)
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d of %d checks passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
