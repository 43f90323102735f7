Equivalence, scan shift and four-state reset
============================================

These runs check the nine-lane netlists against the RTL and exercise the test and reset
paths that equivalence holds still. The make targets are ``equiv-synth``, ``equiv-layout``,
``scan-shift``, ``reset-x`` and ``bench``, with ``test-equiv``, ``test-scan-shift`` and
``test-reset-x`` as the runs on planted faults. Every run used four threads.

Equivalence
-----------

The reference is the RTL at ``LANES=9``, read as word-level logic with the SRAM macros as
boxes compared at their pins.

- The synthesized netlist is proved register by register. ``test_mode`` is held at 0,
  because the reset bypass multiplexer in front of every clear trips the checker's pulse rule
  whenever ``test_mode`` may change. ``scan_en`` stays free, so the clock gates' test inputs
  are compared too.
- The layout netlist is written from the DEF of the newest stage (tap, fill and antenna cells
  left out), and the scan outputs are removed from both sides. ``scan_en`` and ``test_mode``
  are held at 0. The registers are matched freely, since the register-by-register job counts
  every scan data pin as a reader that the reference lacks and stops there.

=========================================  ==========  ================  =========
Netlist                                    Job         Result            Time
=========================================  ==========  ================  =========
synthesized, 12 lanes (first synthesis)    free        equivalent        68 s
synthesized, 12 lanes                      paired      equivalent        139 s
placed, revision A                         free        equivalent        298 s
synthesized, 9 lanes                       paired      equivalent        102 s
final (``6_final.def``), revision A        free        equivalent        226 s
=========================================  ==========  ================  =========

Times are wall clock with other jobs on the machine. ``equiv-layout`` is the one for CI,
at about four minutes.

A first attempt at the layout netlist with the register-by-register job ended without an
answer, with ``u_stage_buffer.capture_data[23]`` named as read by the next flop's scan data
pin. A first attempt at the synthesized netlist with ``test_mode`` free ended the same way on
the clear of ``u_ingest.s_axis_tready``. Both led to the settings above.

Seen to fail
~~~~~~~~~~~~

``test-equiv`` turns the first ``and2_1`` of the synthesized netlist into an ``or2_1``
(instance ``_068848_``) and runs the synthesis job. The check names a register whose data
differs and does not pass (13 s). The same change run under free matching ended as not
equivalent in 100 s. The same kind of change in the final layout netlist under the layout job
ended without an answer after 567 s, which is also a failure but too slow for a test, so the
test uses the synthesized netlist. The checker's verdict lines are kept in
``tools/equiv/verdicts.txt``.

Scan shift
----------

``scripts/scan_trace.py`` walks back from every scan data pin and every ``scan_out`` through
buffers and inverters (classified from the Liberty functions) to a flop output or a
``scan_in``. It fails on a flop without a scan input, a tied or undriven scan data pin, a chain
that does not end at its own ``scan_out``, and flops outside the chains. The testbench then
holds ``scan_en`` and ``test_mode`` at 1 and ``rst_n`` high, shifts a pseudo-random sequence
per chain at 40 ns for the longest chain plus 256 cycles, and compares every ``scan_out`` bit
from the chain's length on, with the chain's polarity, in four states.

========  =============  ========  ===========  =======
Layout    Flops          Chains    Lengths      Result
========  =============  ========  ===========  =======
reva      12,477         16        779 to 780   pass
========  =============  ========  ===========  =======

All chains of the final layout are non-inverting. The repair's inverters in scan paths come in
pairs (for example behind ``scan_in[0]``). To check the polarity handling, one buffer in
chain 8 of a netlist copy was made an inverter by hand: the trace reported chain 8 as
inverting and the shift passed with it.

``test-scan-shift`` ties the scan data pin of the first scan flop in the netlist to 0. The
trace fails on it, and the shift, still expecting the good chains, fails on chain 10 from
edge 779 on.

Four-state reset
----------------

The testbench starts with every register, memory word and input unknown for two cycles,
holds ``rst_n`` low for the specification's minimum of four rising edges, and checks
``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast`` and ``scan_out`` for X and Z in
every cycle after that: 40 idle cycles, then a configuration packet and an exchange of one
fragment up to the end of its 67-beat report, with tap data unknown whenever
``s_axis_tvalid`` is 0. It also checks that both ports are 0 during reset, that
``s_axis_tready`` is still 0 after release edges 1 and 2 and is 1 before edge 4, and that
report data is known in every valid beat. The RTL and the synthesized netlist both pass.

``test-reset-x`` removes the reset of ``u_ingest.hold_count[0]`` in a netlist copy.
``s_axis_tready`` then stays unknown from the idle phase on, and the run fails.

Top-level bench
---------------

``bench`` and ``bench-sim`` ran all ten runs of the top-level testbench with BENCH PASS
as the last line of each, in 6.7 s and 5.9 s. A run of the runner with a command that prints
nothing failed all ten runs.

Not checked
-----------

Revision B has no layout yet, so its scan shift and layout equivalence were not run. The
test mode's reset bypass is not proved by equivalence and is exercised only by the scan shift.
The reset check on the layout netlist was not run, because its ``scan_out`` shows data flops
that no reset clears.
