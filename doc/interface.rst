Combiner interface
==================

The combiner receives channel impulse response fragments from the correlator on an AXI4-Stream slave port,
combines every fragment of a ranging exchange into ``LANES`` x 8 delay-Doppler hypotheses, and sends one
report per exchange to the location processor on an AXI4-Stream master port. This note gives everything that
is visible at the ports. It is the reference for the testbench and the reference model. ``LANES`` is 9,
the value the design is built with (7 to 13 are legal), unless stated otherwise.

Ports
-----

All ports are synchronous to the rising edge of ``clk`` except ``rst_n``.

============== ===== ===== ======================================================================
Port           Dir   Width Description
============== ===== ===== ======================================================================
clk            in    1     core clock, 110 MHz (9.09 ns) in operation, 25 MHz in scan shift
rst_n          in    1     reset, active low, asserted asynchronously, released synchronously
s_axis_tdata   in    32    input beat
s_axis_tvalid  in    1     input beat valid
s_axis_tlast   in    1     last beat of an input packet
s_axis_tready  out   1     the combiner accepts the beat
m_axis_tdata   out   32    report beat
m_axis_tvalid  out   1     report beat valid
m_axis_tlast   out   1     last beat of a report
m_axis_tready  in    1     the location processor accepts the beat
scan_en        in    1     scan shift enable, 0 in operation
test_mode      in    1     test mode, 0 in operation
scan_in        in    16    scan chain inputs
scan_out       out   16    scan chain outputs, 0 until the chains are stitched
============== ===== ===== ======================================================================

A beat is transferred at a rising edge where valid and ready are both 1. The combiner follows the AXI4-Stream
rules: once ``m_axis_tvalid`` is 1 it stays 1, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the
beat is transferred. ``s_axis_tready`` may change in any cycle and does not depend on ``s_axis_tvalid``
combinationally. ``tkeep``, ``tstrb``, ``tid`` and ``tuser`` are not used.

Reset
-----

``rst_n`` low clears every register of the combiner that holds control state. Its effects are:

* both stream ports go idle: ``s_axis_tready`` and ``m_axis_tvalid`` are 0 while ``rst_n`` is 0;
* the shadow and active configuration return to their reset values (all zero);
* the exchange is closed, the drift order of every lane returns to 0, 1, ..., 7, and the status counts are
  zero;
* fragments in the staging buffer or the tap file, a sweep in progress, and reports not yet sent are
  discarded. A report that was partly sent is cut off without ``m_axis_tlast``;
* a packet that was partly received is forgotten. Beats that follow the reset without a header tag are
  discarded (see Input stream).

Accumulator and buffer contents are not cleared. No SRAM word is read before it has been written in the same
exchange, so results never depend on them.

``rst_n`` must stay low for at least 4 rising edges of ``clk``. It is released through two-stage
synchronizers, one for each lane and one each for the input side, the sweep control and the output
side. Counting the first rising edge at which ``rst_n`` is sampled high as edge 1, the combiner leaves
reset after edge 2. ``s_axis_tready`` and ``m_axis_tvalid`` are 0 up to and including edge 3, so the first beat
can be transferred at edge 4. From edge 4 on, ``s_axis_tready`` is 1 whenever no accepted beat waits for the packet decoder. There is one clock and
one reset, so no part of the combiner is reset alone. If ``rst_n`` rises within a register's setup and hold
window of an edge, the parts may leave reset one cycle apart. The order is then free, since no part hands
anything to another before edge 5, but an input side that leaves reset late takes its first beat at edge 5.

With ``test_mode`` at 1 the synchronizers are bypassed and ``rst_n`` acts directly on all registers.

Input stream
------------

Every packet starts with a header beat. A header beat has bit 31 set. Every other beat has bit 31 clear, so
the combiner finds the start of a packet after any loss of alignment (a reset of the combiner alone, for
example). Bits 30:24 of a header give the packet type.

================= ============= ================================================
Byte 31:24        Packet        Length
================= ============= ================================================
0x81              fragment      1 header beat and 64 tap beats
0x82              configuration 1 header beat and 0 or more write beats
other with bit 31 unknown       discarded up to its end
================= ============= ================================================

Fragment packet
~~~~~~~~~~~~~~~

=========== ======================================================================================
Bits        Header beat
=========== ======================================================================================
31:24       0x81
23          first marker: the first fragment of an exchange
22          final marker: the last fragment of an exchange
21          reserved, ignored
20:16       fragment index ``k``, 0 to 31
15:4        reserved, ignored
3:0         block exponent ``e``, 0 to 15
=========== ======================================================================================

=========== ======================================================================================
Bits        Tap beat ``n`` (n = 0 to 63, in order)
=========== ======================================================================================
31          0
30:24       ignored
23:12       I, 12-bit two's complement
11:0        Q, 12-bit two's complement
=========== ======================================================================================

``s_axis_tlast`` must be 1 on tap beat 63 and on no other beat of the fragment. A fragment with both markers
is an exchange of one fragment.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

The header beat is 0x82 in bits 31:24, with bits 23:0 ignored. Each following beat writes one register.

=========== ======================================================================================
Bits        Write beat
=========== ======================================================================================
31          0
30:24       ignored
23:16       register address
15:0        data
=========== ======================================================================================

The packet ends with the beat that carries ``s_axis_tlast`` (the header itself for an empty packet), or just
before a header beat. A write to an address that is not in the register map is ignored.

Packet errors
~~~~~~~~~~~~~

=============================================================== =================================================
Case                                                            Outcome
=============================================================== =================================================
beat without bit 31 while a header is expected                  discarded, not counted
header with an unknown type                                     it and the beats up to its ``tlast`` or the next
                                                                header are discarded, one dropped packet counted
fragment header with ``tlast``                                  fragment dropped, one dropped packet counted
``tlast`` on tap beat 0 to 62 (truncated fragment)              fragment dropped, one dropped packet counted
header beat in place of a tap beat                              fragment dropped, one dropped packet counted,
                                                                and the header starts a new packet
no ``tlast`` on tap beat 63 (overlong fragment)                 fragment dropped, one dropped packet counted,
                                                                beats discarded up to ``tlast`` or a header
header beat inside a configuration packet                       configuration packet ends normally, the header
                                                                starts a new packet
=============================================================== =================================================

A dropped fragment leaves no trace except the count. It is never combined, does not open, restart or end an
exchange, and its header's markers are ignored.

Configuration registers
-----------------------

============ ========= ======== =====================================================================
Address      Name      Bits     Meaning
============ ========= ======== =====================================================================
0x00         REF_EXP   3:0      reference exponent ``e_ref`` for alignment
0x01         FRACTION  7:0      first-path fraction ``F``; the threshold is F/256 of the peak
0x10 + l     RATE      15:0     lane l range rate, taps per fragment index, signed, 8 fraction bits
0x20 + l     DOPPLER   15:0     lane l phase step per fragment index, one turn is 2^16
0x30 + d     DRIFT     15:0     drift d phase step per fragment index, d = 0 to 7, one turn is 2^16
============ ========= ======== =====================================================================

Unused data bits are ignored. Lane addresses for l >= ``LANES`` are not in the map. All registers reset to
zero.

Every register has a shadow copy, written by configuration packets, and an active copy, used by the sweep.
The whole shadow set is copied into the active set when a fragment with the first marker starts its sweep.
An exchange is therefore combined with exactly one configuration, which is the shadow set as it stood when
its first fragment's header arrived.

To keep that exact, a write beat is not applied while any accepted fragment with the first marker has not
yet started its sweep. The input register holds up to two beats ahead of the packet decoder, so the port
takes the header and at most two write beats of a waiting configuration packet before ``s_axis_tready``
falls, and it stays 0 until the write is applied. A configuration packet sent inside an exchange, after its first fragment, therefore
waits until that fragment is being swept and applies only to the next exchange.
A configuration packet between exchanges applies to the next exchange. Alignment uses ``e_ref`` of the
exchange that the fragment belongs to: the shadow value for a fragment with the first marker, and the value
of the latest accepted first-marked fragment for other fragments (the reset value 0 before any).

Exchanges
---------

The combiner keeps an exchange-open flag. It is cleared by reset and by the sweep of a fragment with the
final marker. Accepted fragments are taken in arrival order.

============================== ========================== ======================================================
Fragment                       Exchange closed            Exchange open
============================== ========================== ======================================================
first marker                   opens an exchange, its     restarts the exchange: earlier fragments of it are
                               accumulators are set to    forgotten, one restart is counted, and it is combined
                               this fragment              as a first fragment
neither marker                 discarded, one discard     combined
                               counted
final marker only              discarded, one discard     combined, the exchange ends and its report follows
                               counted
first and final markers        an exchange of one         restart counted, then an exchange of one fragment
                               fragment
============================== ========================== ======================================================

An exchange without a final fragment never produces a report. The fragment index ``k`` comes from each
fragment's header and need not be in order or distinct.

Combining
---------

A hypothesis is a lane ``l`` (0 to ``LANES`` - 1) and a drift ``d`` (0 to 7). Each holds 64 taps of 16-bit I
and 16-bit Q. The arithmetic is exact as given here, and the reference model computes it bit for bit.

Notation: ``rne(x, s)`` is ``x / 2^s`` rounded to the nearest integer, ties to even, for integer x and
s >= 1. ``sat(x, b)`` clamps x to the b-bit two's-complement range. ``>>>`` is an arithmetic right shift,
which rounds toward minus infinity.

Alignment
~~~~~~~~~

Each tap component x (I and Q alike) is aligned to ``e_ref``:

* e < e_ref: x' = rne(x, e_ref - e), as the smaller operand is aligned in the adder of "Single Precision
  Floating Point Adder/Subtractor and Multiplier Modules on FPGA", section 4.1;
* e = e_ref: x' = x;
* e > e_ref: x' = sat(x * 2^(e - e_ref), 12), and the fragment counts as one alignment overflow, whether or
  not a tap saturated.

The aligned tap is 12-bit I and 12-bit Q.

Offset
~~~~~~

The lane's tap offset is off(l, k) = rne(k * RATE[l], 8), with RATE as a signed 16-bit value, kept at full
width (it can reach +/- 3968). The shifted tap is y[j] = x'[j - off] when 0 <= j - off <= 63 and zero
otherwise. An offset of 64 or more in either direction gives an all-zero fragment for that lane.

Phase
~~~~~

The phase word is theta(l, d, k) = (k * (DOPPLER[l] + DRIFT[d])) mod 2^16, with all values taken as unsigned
16-bit numbers.

Cosine and sine are computed from theta by a 16-step CORDIC in rotation mode, exactly as follows (all values
two's complement integers):

1. q = theta[15:14], r = theta[13:0].
2. z = r * 16 (the angle in units of one turn / 2^20), x = 39797, y = 0.
3. For i = 0 to 15: if z >= 0 then x, y, z = x - (y >>> i), y + (x >>> i), z - A[i], else
   x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]. The three updates use the values from before the step.
4. c0 = (x + 2) >>> 2, s0 = (y + 2) >>> 2. One is 2^14.
5. By quadrant: q = 0 gives (c, s) = (c0, s0); q = 1 gives (-s0, c0); q = 2 gives (-c0, -s0); q = 3 gives
   (s0, -c0).

A[0..15] = 131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5.

Rotation and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~

For each tap j of hypothesis (l, d), with y = y[j] from the lane's shift and (c, s) from theta(l, d, k):

* pI = yI * c + yQ * s, pQ = yQ * c - yI * s;
* zI = sat(rne(pI, 15), 11), zQ = sat(rne(pQ, 15), 11), which is y * exp(-i * 2 * pi * theta / 2^16) / 2 with
  unit-gain cosine and sine;
* the accumulator becomes acc = sat(acc + z, 16) for each component, or sat(z, 16) = z for the first fragment
  of an exchange.

A full-scale tap 2047 + 2047i rotated by 45 degrees gives about 1447.4 in I and 0 in Q before saturation,
so I saturates to 1023. Note that the CORDIC gives (16384, 1) at phase word 0, so the sine is 1 there and not
0, and that moves ties in the rotator's rounding.

Peak and first path
~~~~~~~~~~~~~~~~~~~

After the final fragment, the energy of each tap is E = I^2 + Q^2, an unsigned 32-bit value. The best
hypothesis is the (l, d, j) with the largest E. Ties go to the lowest lane, then the lowest drift, then the
lowest tap. The peak is P = E at (l*, d*, j*).

The first path is the lowest tap j of hypothesis (l*, d*) with 256 * E[j] > F * P, where F is FRACTION of the
exchange. When P is 0 no tap qualifies, and the report says that no first path was found.

P is reported as a short float, the upper half of the single-precision format: bit 15 sign (always 0), bits
14:7 exponent biased by 127, bits 6:0 fraction. For P = 0 the value is 0x0000. Otherwise, with m the position
of the leading one of P, the significand P / 2^m is rounded to 7 fraction bits, to nearest with ties to even,
and the exponent is 127 + m. A rounding carry out of the significand adds one to the exponent with a zero
fraction. This is the normalization and rounding of "Virtex 4 Field Programmable Gate Array Based 32 bit FPM",
section IV, steps 5 and 6, applied to one operand.

Drift order
~~~~~~~~~~~

Each lane visits its 8 drifts in an order of its own, which does not change any result. It is given here
because tests aim at the cases it creates. After reset every lane's order is 0, 1, ..., 7. In each sweep,
once the energies of the first seven drifts visited are counted, the lane fixes the next sweep's order: the
six drifts other than b and c in ascending order, then b, then c. Here c is the drift visited last in this
sweep and b is the drift of the best tap among the first seven drifts visited, with the tie rule above. The
best hypothesis of a final sweep therefore lies in the last two drifts of the next sweep's order. A
discarded fragment has no sweep and leaves the order as it was. Since c is always the previous order's last
drift, drift 7 stays last in every sweep.

Report
------

After a final fragment the combiner sends one report of 67 beats, ``m_axis_tlast`` on the last.

======= ======== ==========================================================================================
Beat    Bits     Content
======= ======== ==========================================================================================
0       31:24    0x83
0       23:20    best lane l*
0       19:17    best drift d*
0       16:11    peak tap j*
0       10:5     first-path tap, 0 when none was found
0       4        1 when a first path was found
0       3:0      0
1       31:16    P as a short float
1       15:8     F used for the first path
1       7:0      fragments combined since the exchange's last first marker, that fragment included,
                 saturating at 255
2       31:24    discarded fragments, saturating at 255
2       23:16    restarts, saturating at 255
2       15:8     dropped packets, saturating at 255
2       7:0      alignment overflows, saturating at 255
3 + j   31:16    accumulator I of (l*, d*, j), j = 0 to 63
3 + j   15:0     accumulator Q of (l*, d*, j)
======= ======== ==========================================================================================

The four counts of beat 2 cover the fragments and packets that came in on the input, in order, after the
previous report's final fragment (or after reset) up to and including this report's final fragment. A count
is taken for a packet in the place where that packet stands in the input stream. Alignment overflows count
every accepted fragment with e > e_ref in that span, combined or discarded.

Reports leave in the order of their exchanges. The result buffer holds up to three reports. A report is
reserved when its exchange's first fragment starts its sweep, and released when the report's last beat
leaves. A first-marked fragment that would open an exchange waits, with the fragments behind it, until a
reservation is free. A restart keeps the reservation that its exchange already holds. Backpressure on
``m_axis`` therefore reaches ``s_axis_tready`` through the staging buffer and never loses or changes a
report.

Throughput and latency
----------------------

Every fragment is combined into all hypotheses in 512 cycles, and fragments are swept back to back. With the
input saturated and the output ready, accepted fragments are therefore spaced 512 cycles apart on average.

The staging buffer holds four fragments and the tap file two (one loading while the other is swept). With
``m_axis_tready`` held at 1 and no contention, the first report beat is valid at most 640 cycles after the
edge at which the last tap beat of the final fragment was transferred. Contention here is a first-marked
fragment that waits for a reservation, which follows from earlier backpressure on ``m_axis``; waiting behind
other fragments' sweeps is counted by the earliest start. The bound holds whatever packet came before the
final fragment's header, however many idle cycles lie between them or between the fragment's own beats, and
also where its header cuts the fragment before it short. Where a final fragment waits behind the sweep of the
fragment before it, its latency counts from the earliest edge at which its sweep could start: its last tap,
or 512 cycles after the last tap of the combined fragment before it (discarded and dropped fragments have no
sweep). Where that combined fragment waits too, the 512 cycles count from that fragment's own earliest start
instead of its last tap.

A fragment goes straight into the tap file while it arrives when the staging buffer is empty and a bank is
free, and through the staging SRAM otherwise. A stored fragment that is combined is delivered as soon as the
bank that the next load takes is free, also while it is still arriving. Its taps are then read from the
staging SRAM one cycle after they are written, and its load ends four cycles after its last tap, where a
fragment that goes straight in ends one cycle after it. A stored fragment that is complete when its bank
frees is read whole, in 68 cycles. A fragment whose delivery has started and that is then cut short or
dropped gives its bank back at once, as one that goes straight in does.

A stored fragment that is to be discarded, because it has no first marker and the fragments ahead of it
leave the exchange closed, is not delivered with its taps. Once no fragment waits in the tap file for its
sweep and the bank that the next load takes is free, its header alone is passed on, its slot is free at
once, and it is discarded two cycles later. Where it is the only fragment stored, that happens in the
cycle in which its last tap is written, so a header right behind it finds the staging buffer empty. A
stored fragment is delivered with its taps, 68 cycles, only where it is combined, or where a fragment ahead
of it waits in the tap file. A row of discarded fragments stored while both banks are busy therefore takes
two cycles each once a bank frees, in pairs four cycles apart.

The bench holds every final fragment to this bound, counted as above, in the runs whose output is held
ready. It measures 624 cycles for each, and 627 or 628 for a stored final fragment whose last tap comes
at or after its earliest start. Among them are final fragments whose headers follow the last beat
of a combined, discarded or dropped fragment, or cut a fragment short, with 0 to 8, 16, 64 or 200 idle
cycles ahead of each header, final fragments behind one to three discarded fragments, near the end of the
sweep before them and in paced exchanges, and final fragments behind stored fragments. In the
``latency_discard`` run, ``discard_rows`` has rows of 1 to 16 discarded fragments stored while both banks
are busy, and ``discard_mixed`` has rows in which markers, restarts, dropped packets and configuration
packets stand among them, each sent with 0 and 8 idle cycles ahead of every header. The ``backpressure``
run ends with slow stored fragments: a final fragment stored behind a sweep and a waiting fragment whose
taps pause so that its last tap comes 94 cycles before to 400 cycles after its earliest start, the same
behind a stored fragment without markers, sources that spread each fragment's beats over 478 to 512
cycles, and stored fragments cut or dropped after their delivery has started. In its ``slow_free_header``,
``slow_free_tlast`` and ``slow_free_overlong`` cases a stored fragment is dropped by a header, by ``tlast``
before tap 63 or by tap 63 without ``tlast``, at each edge from the earliest start of the fragment ahead of it
to 8 cycles later, a window that holds the cycle at which its bank frees.

Where requests meet
-------------------

========================================================= ================================================
Case                                                      Outcome
========================================================= ================================================
configuration write while a first-marked fragment waits   the write waits, ``s_axis_tready`` falls after the
for its sweep                                             header and at most two write beats
configuration written during an exchange's sweeps         applies to the next exchange only
read of the best hypothesis against the next exchange's   no conflict: the read-back ends before the next
first sweep                                               sweep writes the best drift's region
staging buffer full                                       ``s_axis_tready`` 0 on tap and header beats
result buffer full (three reports waiting or reserved)    a first-marked fragment that opens an exchange
                                                          waits, the input fills and stalls
first marker while open                                   restart, as in Exchanges
final marker while closed                                 discarded and counted
packet cut short, overlong or unknown                     as in Packet errors
a non-first fragment right after reset                    discarded and counted, its words never read
two hypotheses with equal energy                          lowest lane, then drift, then tap
header in the cycle in which the fragment before it       goes straight into the bank that the next load
ends its load (its last tap, a cut, or its last word      takes: the other bank, or the same bank where
from the staging SRAM)                                    that fragment is discarded or dropped
a bank freed in the cycle of a header                     reads busy, and the fragment is stored and
                                                          delivered while it arrives
bank freed while a stored fragment arrives                the fragment is delivered from then on, each
                                                          tap read one cycle after its write
stored fragment cut short or dropped while it is being    its load is aborted, and its bank is free for
delivered, or in the cycle at which its bank frees        the next load. Dropped in the cycle at which
                                                          the bank frees, it starts no load at all
fragment discarded while the other bank is held by a      the next fragment takes the discarded
sweep                                                     fragment's bank
stored fragment to be discarded, with no fragment         its header alone goes to the tap file, and it is
waiting in the tap file and the next load's bank free     discarded two cycles later
last tap of the only stored fragment, which is to be      the fragment leaves the staging buffer in that
discarded, and a header right behind it                   cycle, and the header goes straight into the
                                                          bank
stored fragment to be discarded while a fragment waits    delivered with its taps behind the waiting
in the tap file                                           fragment, and discarded when that one starts
fragment without markers stored behind a first-marked     delivered with its taps and combined, since the
fragment whose delivery ends with both banks free         first-marked fragment waits in the tap file
                                                          from its ``load_done``
========================================================= ================================================

Test mode and scan
------------------

In operation ``scan_en`` and ``test_mode`` are 0. With ``scan_en`` at 1 every flip-flop is part of one of 16
chains, from ``scan_in[i]`` to ``scan_out[i]``, and shifts at the scan clock (40 ns). The clock gates pass the
clock while ``scan_en`` is 1. The chains are added by the layout flow. The RTL ties ``scan_out`` to 0 and
leaves ``scan_in`` unread.
