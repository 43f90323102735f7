Mutants and coverage
====================

The sign-off command's mutant and coverage checks were run on the RTL at ``LANES=9`` with the
bench of the time (``signoff run signoff/combiner.toml --only mutants,coverage``, four cores).

First run
---------

Coverage passed (90% of lines and branches or more). The mutant check caught 22 of 30 in the
draw over all modules (bar 26) and passed the control draw. The survivors that a test could
reach were:

- ``first_path``: a bit of the leading-one nibble count stuck at 0. No case put the peak's
  leading one in the nibbles that bit serves.
- ``lane_acc`` in lane 2: positive saturation of I never taken. The saturating cases drove the
  clamps in the lane that won the report, which was not lane 2.
- ``sweep_ctrl``: bit 3 of the configuration address inverted in the DOPPLER decode. The
  configuration case made only about half of the aliasing writes visible in a report.
- the staging SRAM's write chip select stuck on, seen only if a later write lands elsewhere.

Mutants are drawn in one instance each, so a lane mutant lives in one lane only.

Better tests
------------

Three cases were added to the generator and one run to the bench (``+test=lanes``):

- ``peak_float`` (in ``+test=arith``) puts the peak's leading one at every bit from 0 to 20,
  with exact, carry, tie, above-half and below-half rounding of the short float;
- ``lane_config`` gives each lane an exchange in which it alone carries signal (the others'
  RATE moves the fragment out of the window), writes every register with a value that the
  report shows, and writes every unmapped address one bit away from those registers;
- ``lane_saturation`` drives the four clamps of the accumulator in every lane in an exchange
  where a failed clamp in any lane wins the report.

Second run
----------

===========  =================  =================
Draw         First run          Second run
===========  =================  =================
all          22 of 30 (fail)    26 of 30 (pass)
control      passed             19 of 20 (pass)
===========  =================  =================

The added runs take about 53,600 cycles, and all ten runs take about 5 s in Verilator.

Survivors
---------

Each was applied by hand to a copy of the RTL, and every bench run still passed.

===================================================== =====================================================
Mutant                                                Why no port shows it
===================================================== =====================================================
lane 7 clock-gate enable term stuck at 1              adds clock edges only; every register that matters
                                                      loads under an enable from sweep control
lane 2 ``best_tap`` capture enable stuck at 1         the running best first changes one cycle after the
                                                      capture, and the compare stages take the value
                                                      before that
staging SRAM ``clk0`` inverted                        each write lands half a cycle later, and a staged
                                                      word is read at least about 60 cycles after it is
                                                      written
``u_ingest.tap_count`` not reset                      every fragment header loads it before it is read
``u_result_buffer.ram_write_enable`` not reset        at most one stray write during reset, and every
(control draw)                                        report writes each word of its slot before it is read
===================================================== =====================================================

Third run, after the last RTL changes
-------------------------------------

``signoff run signoff/combiner.toml --only lock,design,bench,mutants,coverage`` on the RTL of
commit 19e3016 (the chains, the select copies and the reset copies of ``rtl_changes.rst``):

===========  =================  ====================================================
Draw         Result             Survivors
===========  =================  ====================================================
all          27 of 30 (pass)    lane 7 clock-gate enable term stuck at 1; staging
                                SRAM ``clk0`` inverted; ``u_ingest.tap_count`` not
                                reset
control      19 of 20 (pass)    ``u_result_buffer.ram_write_enable`` not reset
===========  =================  ====================================================

Coverage: 856 of 858 lines (99.77%) and 331 of 332 branches (99.70%); the lines not reached
are ``rtl/sweep_ctrl.sv`` 323 and 324 (a next-fragment batch thrown away by an abort while it
runs). Each survivor is one of the table above, with the reason given there.

Whole sign-off of the frozen RTL
--------------------------------

The mutant check of revision A's whole sign-off (``signoff.rst``) drew anew: 26 of 30 caught
in the draw over all modules (bar 85%) and 16 of 20 in the control draw (bar 70%), both
passing. Survivors:

===================================================== =====================================================
Mutant                                                Why no port shows it, or what was done
===================================================== =====================================================
lane 7 clock-gate enable term stuck at 1              as in the table above
staging SRAM ``clk0`` inverted                        as in the table above
``u_ingest.tap_count`` not reset                      as in the table above
lane 8's energy bit 27 stuck at 0 in the peak         a real miss of the bench: no case made lane 8 win
chain's compare                                       the cross-lane search by bit 27 alone. See below.
``reset_done`` inverted (lane 5), inverted at the     power only: the lane clock then runs after reset and
gate enable (lanes 1 and 3), stuck at 0 at the gate   not in it. The lane's registers reset
enable (lane 4), control draw                         asynchronously, extra clock edges change nothing the
                                                      ports see, and a lane's registers load only under
                                                      enables from sweep control
===================================================== =====================================================

Better test for the peak-chain survivor: two generated cases, ``peak_lanes`` (in
``+test=lanes``) and ``peak_lanes_top`` (in ``+test=arith``). In each exchange one lane beats
the best of the lanes before it in the chain order by exactly one energy bit: the bit is set
in its energy and clear in the rival's, the bits above are equal and the bits below smaller,
so with that bit stuck in the compare the rival wins and the report names another lane. Every
lane from chain position 1 to 8 wins once at each of bits 27 to 31, and bits 0 to 26 are
shared out over the lanes. The generator emulates the chain and checks that each exchange
turns on its bit. Reaching bit 31 takes 32 full-scale fragments, so the bench grew from about
208,000 to 603,000 cycles (6.4 to 19.5 s in Verilator, against 40 s). Seen to fail (scratch
copies of the RTL): with lane 8's bit 27 cleared in its compare, ``lanes`` failed (the report
named lane 6 where lane 8 was expected); with lane 5's bit 30 cleared, ``arith`` failed; the
other runs passed. In the CI dry run of commit d55f37c (``--only lock,design,bench,coverage,mutants``, the same
draw as the sign-off's) the peak-chain mutant is caught: 27 of 30 in the draw over all modules
and 16 of 20 in the control draw, the other survivors being those of the table above.
Coverage there: 861 of 863 lines (99.77%) and 333 of 334 branches (99.70%).

Proofs for the survivors
------------------------

The survivors of the whole sign-off runs (lane clock-gate enables and ``reset_done`` in five
lanes, the staging SRAM's ``clk0`` inverted, ``u_ingest.tap_count`` not reset) are each proved
on their unit to change no output from reset, in ``mutant_proofs.rst`` (``make
prove-mutants``). No survivor needed a better test.
