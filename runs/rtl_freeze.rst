RTL freeze
==========

The RTL is frozen at commit 83357c4 (``rtl/`` as of that commit, ``LANES = 9``).

What stood at the freeze
------------------------

- Bench: 10 runs, all pass in Verilator; ``cycles_per_fragment`` 512.0, ``latency_cycles`` 624
  (limit 640).
- Coverage 99.77% of lines and 99.70% of branches; mutants 27 of 30 (all) and 19 of 20
  (control), every survivor explained in ``mutants.rst``.
- Synthesis: 79,140 cells, 13,159 registers.
- Both revisions routed from this RTL with no router marker, and signed off in ``signoff.rst``.
- The last RTL changes and the report behind each are in ``rtl_changes.rst``.

From the freeze on
------------------

An RTL change needs a reason from a sign-off report, a review finding or a failing test. It is
recorded in ``rtl_changes.rst`` with that reason, and the bench, mutant, coverage and
equivalence checks and both revisions' layouts are run again. Layout-only changes (flow
settings, floorplan scripts, ECO stages) do not touch the RTL; revision B's logic is held to
revision A's by the sign-off's ``frozen`` check.
