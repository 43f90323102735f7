from dataclasses import dataclass, field
from functools import lru_cache

LANES = 9
DRIFTS = 8
TAPS = 64

CORDIC_X0 = 39797
CORDIC_ANGLES = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
                 652, 326, 163, 81, 41, 20, 10, 5)

TYPE_FRAGMENT = 0x81
TYPE_CONFIG = 0x82
TYPE_REPORT = 0x83

REF_EXP = 0x00
FRACTION = 0x01
RATE = 0x10
DOPPLER = 0x20
DRIFT = 0x30

REPORT_BEATS = 3 + TAPS


# ARITHMETIC

def rne(x, s):
    quotient = x >> s
    remainder = x - (quotient << s)
    half = 1 << (s - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat(x, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(x, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def align(x, e, e_ref):
    if e < e_ref:
        return rne(x, e_ref - e)
    if e == e_ref:
        return x
    return sat(x << (e - e_ref), 12)


def offset(k, rate):
    return rne(k * signed(rate, 16), 8)


def shift(taps, off):
    shifted = []
    for j in range(TAPS):
        n = j - off
        shifted.append(taps[n] if 0 <= n < TAPS else (0, 0))
    return shifted


def phase(k, doppler, drift):
    return (k * ((doppler + drift) & 0xFFFF)) & 0xFFFF


@lru_cache(maxsize=None)
def cordic(theta):
    quadrant = (theta >> 14) & 3
    z = (theta & 0x3FFF) * 16
    x = CORDIC_X0
    y = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
    c0 = (x + 2) >> 2
    s0 = (y + 2) >> 2
    if quadrant == 0:
        return c0, s0
    if quadrant == 1:
        return -s0, c0
    if quadrant == 2:
        return -c0, -s0
    return s0, -c0


def rotate(yi, yq, c, s):
    pi = yi * c + yq * s
    pq = yq * c - yi * s
    return sat(rne(pi, 15), 11), sat(rne(pq, 15), 11)


def energy(i, q):
    return i * i + q * q


def short_float(p):
    if p == 0:
        return 0
    m = p.bit_length() - 1
    if m > 7:
        significand = rne(p, m - 7)
    else:
        significand = p << (7 - m)
    if significand == 256:
        m += 1
        significand = 128
    return ((127 + m) << 7) | (significand - 128)


def first_path(energies, fraction, peak):
    if peak == 0:
        return None
    for j, value in enumerate(energies):
        if 256 * value > fraction * peak:
            return j
    return None


def next_order(b, c):
    return tuple(d for d in range(DRIFTS) if d not in (b, c)) + (b, c)


# BEAT FIELDS

def tap_fields(tdata):
    return signed(tdata >> 12, 12), signed(tdata, 12)


def pack_iq(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


# RECORDS

@dataclass
class Configuration:
    lanes: int
    ref_exp: int = 0
    fraction: int = 0
    rate: list = field(default_factory=list)
    doppler: list = field(default_factory=list)
    drift: list = field(default_factory=list)

    def __post_init__(self):
        self.rate = self.rate or [0] * self.lanes
        self.doppler = self.doppler or [0] * self.lanes
        self.drift = self.drift or [0] * DRIFTS

    def write(self, address, data):
        data &= 0xFFFF
        if address == REF_EXP:
            self.ref_exp = data & 0xF
        elif address == FRACTION:
            self.fraction = data & 0xFF
        elif RATE <= address < RATE + self.lanes:
            self.rate[address - RATE] = data
        elif DOPPLER <= address < DOPPLER + self.lanes:
            self.doppler[address - DOPPLER] = data
        elif DRIFT <= address < DRIFT + DRIFTS:
            self.drift[address - DRIFT] = data
        else:
            return False
        return True

    def copy(self):
        return Configuration(self.lanes, self.ref_exp, self.fraction,
                             list(self.rate), list(self.doppler), list(self.drift))


@dataclass
class LaneSweep:
    order: tuple
    offset: int
    b: int
    c: int
    best: tuple              # (energy, drift, tap) over all eight drifts
    best_first_seven: tuple  # (energy, drift, tap) over the first seven drifts visited
    slot_best: list          # running best after each slot


@dataclass
class Sweep:
    index: int
    k: int
    e: int
    e_ref: int
    first: bool
    final: bool
    restart: bool
    lanes: list


@dataclass
class Report:
    lane: int
    drift: int
    tap: int
    first_path: int          # None when no tap qualified
    peak: int
    peak_float: int
    fraction: int
    fragments: int
    discards: int
    restarts: int
    drops: int
    overflows: int
    accumulator: list
    sweep: int
    beats: list


# COMBINER

class Combiner:
    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.shadow = Configuration(lanes)
        self.active = Configuration(lanes)
        self.exchange_ref_exp = 0
        self.open = False
        self.fragments = 0
        self.discards = 0
        self.restarts = 0
        self.drops = 0
        self.overflows = 0
        self.orders = [tuple(range(DRIFTS)) for _ in range(lanes)]
        self.accumulator = [[None] * DRIFTS for _ in range(lanes)]
        self.state = "idle"
        self.header = 0
        self.taps = []
        self.sweeps = []
        self.reports = []
        self.events = []

    # Packet parsing

    def push(self, tdata, tlast):
        tdata &= 0xFFFFFFFF
        is_header = bool(tdata >> 31)
        if is_header and self.state != "idle":
            if self.state == "fragment":
                self._drop("header in place of a tap")
            self.state = "idle"
        if self.state == "idle":
            if is_header:
                self._start(tdata, tlast)
            else:
                self.events.append(("untagged", tdata))
        elif self.state == "fragment":
            self._tap(tdata, tlast)
        elif self.state == "config":
            address = (tdata >> 16) & 0xFF
            mapped = self.shadow.write(address, tdata & 0xFFFF)
            self.events.append(("write" if mapped else "unmapped", address, tdata & 0xFFFF))
            if tlast:
                self.state = "idle"
        elif tlast:
            self.state = "idle"

    def _start(self, tdata, tlast):
        kind = tdata >> 24
        if kind == TYPE_FRAGMENT:
            if tlast:
                self._drop("fragment header with tlast")
            else:
                self.header = tdata
                self.taps = []
                self.state = "fragment"
        elif kind == TYPE_CONFIG:
            self.events.append(("config",))
            self.state = "idle" if tlast else "config"
        else:
            self._drop("unknown type 0x%02x" % kind)
            self.state = "idle" if tlast else "skip"

    def _tap(self, tdata, tlast):
        self.taps.append(tap_fields(tdata))
        if len(self.taps) < TAPS:
            if tlast:
                self._drop("truncated at tap %d" % (len(self.taps) - 1))
                self.state = "idle"
        elif tlast:
            self.state = "idle"
            self._accept(self.header, self.taps)
        else:
            self._drop("overlong")
            self.state = "skip"

    def _drop(self, reason):
        self.drops += 1
        self.events.append(("drop", reason))

    # Exchange control

    def _accept(self, header, taps):
        first = bool(header >> 23 & 1)
        final = bool(header >> 22 & 1)
        k = (header >> 16) & 0x1F
        e = header & 0xF
        if first:
            self.exchange_ref_exp = self.shadow.ref_exp
        e_ref = self.exchange_ref_exp
        if e > e_ref:
            self.overflows += 1
        restart = False
        if first:
            restart = self.open
            if restart:
                self.restarts += 1
            self.active = self.shadow.copy()
            self.open = True
            self.fragments = 0
        elif not self.open:
            self.discards += 1
            self.events.append(("discard", k, final))
            return
        self.events.append(("combine", k, first, final, restart))
        aligned = [(align(i, e, e_ref), align(q, e, e_ref)) for i, q in taps]
        self._sweep(aligned, k, e, e_ref, first, final, restart)
        self.fragments += 1
        if final:
            self._report()
            self.open = False
            self.discards = 0
            self.restarts = 0
            self.drops = 0
            self.overflows = 0

    # Sweep

    def _sweep(self, aligned, k, e, e_ref, first, final, restart):
        config = self.active
        records = []
        for lane in range(self.lanes):
            off = offset(k, config.rate[lane])
            shifted = shift(aligned, off)
            order = self.orders[lane]
            best = None
            slot_best = []
            for drift in order:
                c, s = cordic(phase(k, config.doppler[lane], config.drift[drift]))
                previous = self.accumulator[lane][drift]
                updated = []
                for j in range(TAPS):
                    zi, zq = rotate(shifted[j][0], shifted[j][1], c, s)
                    if not first:
                        zi = sat(previous[j][0] + zi, 16)
                        zq = sat(previous[j][1] + zq, 16)
                    updated.append((zi, zq))
                    candidate = (energy(zi, zq), drift, j)
                    if best is None or better(candidate, best):
                        best = candidate
                self.accumulator[lane][drift] = updated
                slot_best.append(best)
            best_first_seven = slot_best[DRIFTS - 2]
            b = best_first_seven[1]
            c_last = order[-1]
            self.orders[lane] = next_order(b, c_last)
            records.append(LaneSweep(order, off, b, c_last, best, best_first_seven, slot_best))
        self.sweeps.append(Sweep(len(self.sweeps), k, e, e_ref, first, final, restart, records))

    # Report

    def _report(self):
        sweep = self.sweeps[-1]
        best = None
        best_lane = 0
        for lane, record in enumerate(sweep.lanes):
            if best is None or record.best[0] > best[0]:
                best = record.best
                best_lane = lane
        peak, drift, tap = best
        accumulator = self.accumulator[best_lane][drift]
        energies = [energy(i, q) for i, q in accumulator]
        fraction = self.active.fraction
        path = first_path(energies, fraction, peak)
        peak_float = short_float(peak)
        fragments = min(self.fragments, 255)
        counts = [min(value, 255) for value in
                  (self.discards, self.restarts, self.drops, self.overflows)]
        word0 = (TYPE_REPORT << 24) | (best_lane << 20) | (drift << 17) | (tap << 11)
        if path is not None:
            word0 |= (path << 5) | (1 << 4)
        word1 = (peak_float << 16) | (fraction << 8) | fragments
        word2 = (counts[0] << 24) | (counts[1] << 16) | (counts[2] << 8) | counts[3]
        words = [word0, word1, word2] + [pack_iq(i, q) for i, q in accumulator]
        beats = [(word, int(n == REPORT_BEATS - 1)) for n, word in enumerate(words)]
        self.reports.append(Report(best_lane, drift, tap, path, peak, peak_float, fraction,
                                   fragments, *counts, list(accumulator), sweep.index, beats))
        self.events.append(("report", len(self.reports) - 1))

    def output(self):
        return [beat for report in self.reports for beat in report.beats]


def better(candidate, best):
    # Larger energy wins. Equal energy goes to the lower drift, then the lower tap.
    if candidate[0] != best[0]:
        return candidate[0] > best[0]
    return candidate[1:] < best[1:]


def run(beats, lanes=LANES):
    model = Combiner(lanes)
    for tdata, tlast in beats:
        model.push(tdata, tlast)
    return model.output()
