# METAL-ONLY ECO
# Release 1.2's change met timing in none of three metal-only trials (runs/metal_eco.rst), so it
# goes in as a functional ECO on the spare base. METAL_ONLY = 1 builds the metal-only trial.
export METAL_ONLY ?= 0

# The patch's cone is mapped with this much of the period kept for the wires to and between the
# spares that it takes, which a mapping without places can't see. The best trial kept 2.5 ns,
# which made synthesis map the cone for depth alone.
export METAL_CONE_MARGIN = 2.5

# FUNCTIONAL ECO ON THE SPARE BASE
# The copied cone of stage_ready missed setup by 0.88 ns after repair, with its occupancy adder
# on the late header-only path, so the cone is mapped again for the layout's own arrival and
# required times, with this much kept for the wires to the new cells.
export FUNCTIONAL_CONE_MARGIN = 1.5

# Random patterns missed rare differences of the staging buffer's new delivery start, and nets
# matched by value hid them too: a first patch left 24 of its registers different from the RTL
# under the equivalence proofs. Every data input of the units named here takes its cone from the
# new synthesis in full, with no net matched by value.
export ECO_EXACT_UNITS = u_stage_buffer.

# Repair rounds of release 1.2's ECO. Revision B met setup in its third round but kept four slew
# misses there, so the second round was kept; a fourth round mends slews first.
export FUNCTIONAL_ECO_ROUNDS = 5
