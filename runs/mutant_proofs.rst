Proofs for the surviving mutants
================================

Seven mutants survive the bench in the latest whole sign-off run (``mutants/mutants.csv``).
The sign-off command's own proof stays undecided on the whole combiner, so each survivor is
settled here by a proof on its own unit. All seven are proved to change no output of their
unit from reset, and so no top-level output. No counterexample was found.

The numbers below are those of the draw the proofs were written for. On the RTL of releases 1.3 and 1.4
the draw numbers the same seven changes 1, 96, 100, 101, 107, 22 and 16 (``make test-function`` on e80defe,
and sign-off's ``mutants`` check on fb0a7aa, each 27 of 30 and 16 of 20 caught), and the proofs keep their
names.

The setups are in ``tests/formal``. ``make prove-mutants`` runs every proof and fails unless
each ends in PASS. ``make test-prove-mutants`` runs the planted faults and fails unless each
ends in FAIL with a counterexample trace. Both write under ``build/formal``, where
``tests/formal/mutate.py`` first copies the RTL and writes the mutated and planted copies.
The runs use SymbiYosys 0.68, Yosys 0.69 with the built-in SystemVerilog reader, and the
``smtbmc`` engine on Z3 4.13.3, one thread each, one run after the other. No proof holds a
64-bit sum.

Results
-------

======  ==============================================  =====================  ========  ===============  ====
Mutant  Change                                          Unit                   Result    Method           Time
======  ==============================================  =====================  ========  ===============  ====
1       lane 7: gate enable's functional terms stuck 1  lane, sweep control    proved    k-induction, 4   2 s
95      lane 5: ``reset_done`` register inverted        lane, sweep control    proved    k-induction, 4   2 s
98      lane 1: ``reset_done`` inverted in the enable   lane, sweep control    proved    k-induction, 4   4 s
99      lane 4: ``reset_done`` stuck 0 in the enable    lane, sweep control    proved    k-induction, 4   2 s
105     lane 3: ``!reset_done`` inverted in the enable  lane, sweep control    proved    k-induction, 4   3 s
22      ``u_ingest.tap_count`` never reset              ``ingest``             proved    k-induction, 4   2 s
15      staging RAM ``clk0`` inverted                   ``sram_256x32``        proved    k-induction, 6   1 s
                                                        with the bench's
                                                        macro model
======  ==============================================  =====================  ========  ===============  ====

The lane proofs rest on two supporting proofs, which ``make prove-mutants`` also runs.

==============================  ===================  ===================  ====
Supporting proof                Unit                 Method               Time
==============================  ===================  ===================  ====
sweep control facts             ``sweep_ctrl``       k-induction, 16      1 s
same-function hints             lane submodules      one step, any state  4 s
==============================  ===================  ===================  ====

Times are wall-clock seconds of each run, model building included. ``make prove-mutants``
takes about 25 s and ``make test-prove-mutants`` about 35 s.

Lane clock gate
---------------

Mutants 1 and 99 keep the lane's clock gate open in every cycle. Mutants 95, 98 and 105
open it in every cycle after the first one out of reset, and in reset and that first cycle
only when the functional part of the enable asks for it. The five are settled by one setup,
``lane_gate``, run once for each mutant at the mutant's lane index.

A first idea was a single property of the unmodified lane: while the functional part of the
enable is low, no register behind the gate would change at the next edge. That property is
false in reachable states, so no combinational check or induction on it can succeed. The
transport register takes the crossbar output in every gated cycle, and the crossbar output
changes while the lanes are idle whenever the tap file reloads the bank that the crossbar
still selects, for example while a first fragment waits for a report slot. The read-back
capture register likewise follows the bank's read data, which the macro leaves unknown after
each rising edge. Neither change reaches an output, so the setup compares outputs instead.

``lane_gate`` holds one sweep control and two lanes, the RTL lane and the mutated copy. The
sweep control's inputs, the other lanes' drifts, the crossbar tap, the read-back request, the
bank's read data (the same for both lanes) and ``scan_en`` are free. Both parts start in reset,
and each leaves reset at the edge after release or one cycle later. Registers without a
reset start from the same unknown value on both sides. The bank macro is cut out. Compared
in every cycle are the drift the lane reports to the sweep control, the best energy, drift
and tap, the bank's chip selects, and the addresses and write data while their chip select
is active. The read-back word is compared three cycles after the lane's request, which is
the only cycle in which the read-back chain takes it.

A proof step is one clock cycle. ``formalff -declockgate`` turns each register behind the
gate into a register on ``clk`` with the gate's enable as its load enable, which is how the
kit's latch-based gate behaves. A register on a gated clock that the pass did not convert
would stop the model build.

The induction holds lemmas asserted together with the outputs: every register with an
enable from the sweep control agrees on both sides, each pipeline register agrees in the
cycles in which its stage carries an issue, and the CORDIC state may differ only while no
sweep runs or can start and before the next batch reloads it. The last case is real. A
phase word of an aborted batch can still arrive while the lanes are off, and the open gate
then loads it where the RTL does not.

The setup also assumes facts from two supporting proofs. ``sweep_proof`` proves on the
sweep control alone, with every input free, that batches keep their order, that every batch
loads lane l at batch count l + 6, and that a phase word arriving while the lanes are off
leaves no sweep running or able to start. ``same_function`` proves the hints that save the
solver from finding through the multipliers that equal inputs give equal products: on two
copies of ``rotator``, ``lane_acc``, ``lane_peak`` and ``phase_gen`` with common inputs and
any state, a register loaded from equal inputs holds equal values after the edge. Without
the hints one induction step did not finish in 10 minutes.

Tap count reset
---------------

``ingest_reset`` compares ``ingest`` with a copy whose ``tap_count`` has no reset, from the
same inputs. The copy's ``tap_count`` starts anywhere. With every output compared in every
cycle the miter fails three cycles into reset: ``tap_index`` follows ``tap_count`` down the
alignment pipeline in every cycle, also while ``tap_write`` is low. This is not a gap in the
bench. The staging buffer reads ``tap_index`` only with ``tap_write``: the RAM address it
forms is used only while the write chip select is on, and the tap file's word enables use
``load_tap`` only with ``load_write``. The proof therefore compares ``tap_index`` in the
cycles with ``tap_write`` and every other output in every cycle.

The lemmas state that every other register agrees, that ``tap_count`` agrees in state
``FRAGMENT``, and that its copies in the alignment stages agree wherever they carry a tap.
Each fragment header loads ``tap_count`` before any tap is counted, so the lost reset never
shows.

Staging RAM clock
-----------------

``stage_clock`` compares the ``sram_256x32`` wrapper with a copy whose macro sees ``!clk`` at
``clk0``, with all pins free, so it covers any behaviour of the staging buffer. The pins
change only at rising edges, as the staging buffer drives them from registers, and no write
is pending when the proof starts. The proof sees both clock edges (``multiclock on``, two
steps a cycle).

The macro model, ``tests/formal/stage_ram.sv``, behaves as the bench's model of the macro:
inputs are latched at the rising edge, writes and reads happen at the falling edge, read
data is unknown from the rising edge until a read, and a read of the word that port 0
writes in the same cycle is unknown. It keeps only one word, at an address that the proof
chooses freely and holds, and every other word reads as free data, the same on both sides. The
write latch starts idle.

With ``clk0`` inverted the macro latches each write half a cycle earlier, at the falling
edge after the staging buffer sets the pins, and writes it at the next rising edge instead
of the falling edge after it. The only read that could see the difference is one of the same
word in the same cycle, which the model returns as unknown on both sides. The lemmas state
that both sides hold the same word while the clock is low, and that while it is high both
latches hold the same write, which the copy has already made.

The result depends on that collision rule. With a model that returns the memory at such a
read, the same setup finds a counterexample, so under the kit's own behavioural model the
proof would also need the staging buffer never to read the word it writes in the same cycle.
That property of ``ingest`` and ``stage_buffer`` together was tried with ``abc pdr`` and
stayed undecided after 15 minutes, with no counterexample up to frame 224. It is not part of
``make prove-mutants``. In simulation the staging RAM reads a word at least 64 cycles after
writing it in every bench run (``sram_gaps.rst``), which is no proof.

Planted faults
--------------

Each setup was seen to fail on a planted fault. The lane and ingest setups check only their
outputs for these runs, so that an output, not a lemma, shows the fault.

=======================  ==========================================================  =================================  ====
Run                      Planted fault                                               Counterexample                     Time
=======================  ==========================================================  =================================  ====
``planted_facts``        phase words carry the lane number of the job behind them    lane reload fact, cycle 9          1 s
``planted_hints``        the written word's condition loses the read word            written word differs, step 1       1 s
``planted_1`` to         the lane's gate loses ``readback_delay2``, in the RTL lane  read-back word differs, cycle 6     4 to
``planted_105``          and in each mutant                                                                             7 s
``planted_peak``         the reported energy follows the running energy              best energy differs, cycle 5       2 s
``planted_22``           the header no longer loads ``tap_count``, on both sides     ``frag_drops`` differs, cycle 6    1 s
``planted_15``           the copy's write data reaches the macro a cycle late        read data differs, step 6          1 s
=======================  ==========================================================  =================================  ====

In ``planted_22`` the copy starts a fragment with ``tap_count`` at 63, takes a tap beat with
``tlast`` as the last tap and commits a one-tap fragment, which the RTL drops and counts.

After the peak index copies
---------------------------

The sign-off's mutant draw on the RTL with the tap file loaded by shifting and the peak index
registered in each lane (``rtl_changes.rst``) left the same seven survivors, in lanes 1, 3,
4, 5 and 7 (27 of 30 and 16 of 20 caught). The lane proof first ended undecided on all five
lane mutants, since the lane's new copies of the peak index are state that the lemmas did not
tie down. The harness now starts both sides with equal copies, asserts that each side's copy
is stage 9 of the sweep control, and the running-best hint asks for equal copies as well as
equal energy. All seven proofs then pass in 3 to 4 s each, and all eleven planted faults fail.

After the direct-path change
----------------------------

The sign-off's draw on the RTL of the direct-path change (``latency_bound.rst``) left the same
seven survivors, and all seven proofs and both supporting proofs pass unchanged. The planted
fault in the sweep control's phase-word lane moved to line 468 with the change, and all ten
planted faults still fail with a trace.

After the discard register
--------------------------

The discard in the ``load_done`` cycle and its register ``doomed`` (``rtl_changes.rst``) moved the
planted fault in the sweep control's phase-word lane to line 514, and ``tests/formal/mutate.py`` stopped
on line 468. With the line mended, the sweep control's proof and all five lane proofs stopped in the
solver's model with an error, not a result:

::

  smt2: ERROR: Found logic loop in module sweep_proof! See cell $194.

Cell ``$194`` is ``start_sweep``. The model takes ``bank_info`` as one memory cell, and ``doomed``'s
next state reads it at the next sweep pointer, which follows ``start_sweep``, which reads the candidate
from the same memory. The logic has no loop (Yosys's ``scc`` finds none, and the simulators and synthesis
accept it), so both scripts now map the two entries to registers after ``prep``. The sign-off's draw on
the RTL as committed leaves the same seven survivors. ``make prove-mutants`` passes all 9 proofs in 27 s
and ``make test-prove-mutants`` sees all 10 planted faults fail with a trace in 36 s.

Commands
--------

::

  make prove-mutants
  make test-prove-mutants
  cd build/formal/src && sby -f ingest_reset.sby raw_22 -d ../ingest_reset_raw_22

The third command repeats the comparison of every output in every cycle, after either make
target has written ``build/formal/src``. Each run's log is ``build/formal/SETUP_TASK.log``
and its work folder ``build/formal/SETUP_TASK``.
