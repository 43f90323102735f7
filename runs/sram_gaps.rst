SRAM read-after-write distance
==============================

The specification says that a bank word is written once per sweep and read again in the next
sweep at least 60 cycles later, so the banks need no bypass. The proof of the staging RAM's
clock-phase mutant (``mutant_proofs.rst``) also rests on the staging buffer never reading the
word that it writes at the same edge. ``make sram-gaps`` measures both in simulation. It runs
the top-level bench's ten runs with a monitor bound into every SRAM model
(``tests/sram/gap_monitor.sv``), which prints the smallest distance, in cycles, from the edge
that writes a word to an edge that reads it on port 1. ``scripts/sram_gaps.py`` then fails on
a distance of 0 at any SRAM, on a bank under 60 cycles, on an SRAM that reads no written word
and on a run that monitored fewer than the 11 SRAMs.

Result
------

Run of commit 6751570's RTL and bench, 10 runs, 13.5 s of simulation:

==========================================  ==================  ==============================
SRAM                                        Smallest distance   Run
==========================================  ==================  ==============================
lane banks 0 to 8                           80 to 125 cycles    workload, drift, random, lanes
staging buffer                              64 cycles           arith
result buffer                               1 cycle             arith
==========================================  ==================  ==============================

No SRAM read a word at the edge that writes it, and every bank read a word at least 80 cycles
after writing it. The result buffer reads a report word from the cycle after it is written,
which the macro serves, since the write happens at the falling edge before the read.

This is the bench's traffic only, not a proof. The property behind the staging RAM's mutant
stayed undecided in the proof run of ``mutant_proofs.rst``.

Seen to fail
------------

``make test-sram-gaps`` drives one 256x32 model through a write of word 5 that is read two
cycles later and a read of word 9 at the edge that writes it. The check then fails with::

  FAIL sram gaps: u_macro reads word 9 at the edge that writes it, cycle 4 of build/verif/sram_gaps/selftest/run.log
