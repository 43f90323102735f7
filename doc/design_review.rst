Design review
=============

The plan was reviewed against the requirements before design work began, and again later. Each finding
below has its failing case, its severity, the fix now in the plan and specification, and the bench run or
script that covers it. Bench runs are named by their ``+test`` argument.

First review
------------

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
R1    With fragments paced at 512 cycles, the next         serious  Each lane fixes the next drift order when its     ``workload`` (paced exchanges, every latency at
      exchange could start only after the winning drift             first seven drifts are counted, with the best    most 640; saturated exchanges of 1 and 32
      was known, so latency grew 618, 632, 646 cycles               so far and the current drift last, so sweeps     fragments, cycles per fragment at most 512),
      and a saturated stream gave 512.4 cycles per                  follow with no bubble                            ``drift`` (d* as best-so-far and as last drift)
      fragment
R2    With port 0 toward the band, ``dout1`` pins sit on   serious  Port 1 faces the band (north row FS, south row   floorplan check (macro orientation); sign-off
      the core edge and 174 of them exceed 27.6 fF                  N), capture flops at the pins                    electrical on both routed revisions (signoff.rst):
                                                                                                                     every item passes, worst SRAM output load
                                                                                                                     21.85 fF (A) and 18.29 fF (B) against 27.56 fF
R3    Twelve lane-ordered crossbar trees need more         serious  The crossbar is built and placed as 24 bit       congestion at global route (second_pass.rst):
      horizontal tracks across the band than it has                 slices                                           after the chains and slice copies, and at 50%
                                                                                                                     utilization once the tap file loads by shifting
                                                                                                                     and synthesis prices wire, both revisions end
                                                                                                                     with no gcell edge short (utilization_50.rst)
R4    The density budget left out scan flops and counted   serious  Core sized on the scan-inserted cell area; band  make check-utilization at placement and make
      the channels, so revision B ends above what routes            density measured at every placement              check-density on the final layouts; the 68% band
                                                                                                                     density limit gave way to make check-headroom,
                                                                                                                     busy gcell edges in the band at most 2% in each
                                                                                                                     direction (band_headroom.rst)
R5    Stitching revision B's chains again changes the      serious  Revision B starts from revision A's stitched     sign-off frozen in revision B (logic, pins and pin
      frozen netlist                                                netlist and is not stitched again                order: 0 changes, signoff.rst); make scan-shift-b:
                                                                                                                     all 16 chains shift in revision B
R6    After a reset mid-exchange or a lost first           serious  Exchange-open flag; fragments without the first  ``reset`` (reset mid-exchange, then a non-first
      fragment, the read-modify-write reads words never             marker are discarded and counted while it is     fragment), ``errors`` (missing first), sign-off
      written                                                       clear, a first marker restarts while it is set   gate simulation from random starts
R7    A configuration packet after a final fragment        minor    Configuration lands in shadow registers and      ``workload`` (packets between and within paced
      drained the pipeline (latency about 761)                      becomes active at the next first-marked sweep    exchanges), ``config``
R8    West and east pins anywhere in revision A's band     minor    Pins within the band height both revisions       floorplan check (pin band); make check-pins: 106
      can end beside macros in revision B                           share, about 7 um pitch                          signal pins alike in place and order in both
                                                                                                                     revisions
R9    Clamping the tap offset to +/-63 injects a wrong     minor    Offset kept at full width; 64 or more gives zero ``arith`` (offsets 63, 64, 65, -64, -65)
      tap at rate 2.5 and k = 26
R10   The rotator's scale was unstated; 2047 + 2047i at    minor    Unit-gain cosine and sine, factor 1/2, round to  ``arith`` (full-scale taps at 45 degrees and at
      45 degrees overflows 11 bits                                  nearest even, saturate to 11 bits                the saturation edge)
R11   The first-path test used "at least" for "above"      minor    256 * E[j] > F * P                               ``arith`` (tap exactly at the threshold, F = 0
                                                                                                                     with E[0] = 0)
R12   met4 straps cannot cross the macros                  minor    met4 straps in band and channels only, met5      sign-off grid on both revisions: 7 of 7 items pass
                                                                    across everything                                (signoff.rst)
R13   The SRAMs need a 10% derate, not 5%                  minor    The SDC sets 10% on the SRAM instances           sign-off sdc on both revisions: 22 of 22 items
                                                                                                                     pass, derates included (signoff.rst)
R14   The plan named files                                 minor    Documents cite the reference papers by title     document text
                                                                    and section
===== ==================================================== ======== ================================================ ==================================================

Second review
-------------

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
S1    A configuration packet right behind a first-marked   serious  Write beats wait while an accepted first-marked  ``config`` (packet with no gap behind a
      fragment is partly applied to that exchange, since            fragment has not started its sweep               first-marked fragment, saturated input)
      the shadow set is copied only when its sweep starts
S2    The next drift order was fixed before the seventh    serious  The order is fixed only once the first seven     ``drift`` (peak late in the seventh slot with a
      drift's last taps were counted, so the best                   drifts' energies are counted, about 12 cycles    weaker best earlier, next exchange right behind)
      hypothesis could be overwritten before read-back              into the last drift
S3    With the output stalled, the result-buffer check     serious  A report slot is reserved when an exchange's     ``backpressure`` (six exchanges with
      ignored the report still to be written, so a fourth           first sweep starts and released when the         ``m_axis_tready`` held low)
      report overwrote the first                                    report's last beat leaves
S4    The first-path fraction was latched at read-back,    serious  F is copied into the report fields at the final  ``config`` (F changed for the next exchange, queued
      after the next exchange had activated its own F               sweep                                            right behind the final fragment)
S5    After a reset of the combiner alone in mid-fragment, serious  Header beats carry bit 31 and no other beat      ``reset`` (reset mid-fragment, the remainder sent
      ingest took the remaining taps for headers                    does; untagged beats between packets are         after it), ``errors`` (untagged beats)
                                                                    discarded
S6    Revision B's band starts at 66% and ends above the   serious  The peak search and read-back are chains along   revision B routed at 50% with no gcell edge short
      density known to route                                        the band, the crossbar's selects are copied per  and no router marker, band density 66.7% at
                                                                    slice, the tap file loads by shifting and        placement and 70.5% final, busy gcell edges at
                                                                    synthesis prices wire, so the band carries fewer 0.11% at most (band_headroom.rst); sign-off
                                                                    long nets (rtl_changes.rst)                      routing and drc on revision B (signoff.rst)
===== ==================================================== ======== ================================================ ==================================================

Third review
------------

The tap file's change to loading by shifting was reviewed in the same way, with cases worked cycle by cycle
through the RTL and a monitor that compared the new banks with the addressed tap file at every sweep start.

===== ==================================================== ======== ================================================ ==================================================
ID    Failing case                                         Severity Fix                                              Covered by
===== ==================================================== ======== ================================================ ==================================================
T1    No run reached the tap file's abort path: every      minor    ``errors`` also sends twelve faulty              ``errors`` (the mutant fails at report 6 of the
      faulty fragment of ``errors`` arrived while the               fragments into an empty staging FIFO, each       new part)
      staging FIFO was occupied, so the mutant                      followed by a good fragment at once or after a
      ``load_abort <= 1'b0`` passed all 10 runs                     gap
T2    The plan and README still described a clock gate     minor    Documents describe a gate per bank and bit       document text
      per tap word                                                  slice
T3    A final fragment whose header follows the last beat  minor    None in the RTL, since the bound holds without   ``errors`` runs ``latency_recovery``: accepted,
      of an accepted, dropped or discarded fragment with            contention; the specification states the case,   dropped and discarded fragments, each with no
      no idle cycle takes the staging SRAM and reports              and the header that cuts a fragment short,       idle cycle (691 against 691) and with eight (624
      691 cycles after its last tap                                 which the bench found takes the staging SRAM     against 640); ``make test-latency-bounds`` fails
                                                                    too (``interface.rst``, Throughput and latency)  it with the limits at 690 and 623
===== ==================================================== ======== ================================================ ==================================================
