Changed ports against release 1.0
=================================

Commit b8391ad changed the activation port and the result FIFO after
release 1.0, so that the stream inputs reach only registers. The change was
meant to keep both ports' behaviour cycle for cycle. This run proves that for
each port on its own and shows it for the whole top in simulation, against
the release 1.0 forms that ``checks/release_1_0/generate.sh`` writes from
commit 9e0e414. The miter and the lockstep run were run on commit e15f64d,
and the equivalence check on e3c02a8, whose inputs are the same. The CI
steps of both checks and of their planted faults took 3 min 18 s together
in a clean clone with an empty home.

Miter
-----

``make port-miter`` puts each port beside its release form with the same
inputs and asserts every output equal in every cycle from the third on. The
first two cycles are assumed to be those of any reset of the top, as seen at
the port's pins. ``rst_n`` is low in the first cycle, and ``reset_n`` and
``ports_enable`` are low in the second, because the top registers ``rst_n``
into both. Every input is free after that, so nothing else is assumed about
the surroundings. The assertions inside both forms are removed from the
miter, because they state what the surroundings must do (24 of the miter's
own checks are kept for the activation port and 66 of the forms removed, 19
and 4 for the result FIFO). The engine is smtbmc with Yices 2.7.0 under
SBY 0.68 and Yosys 0.69 with its SystemVerilog reader.

Induction does not close unaided. Without the relating invariants it failed
at depth 4 for the activation port (on ``step_ready``) and at depths 4 and 8
for the result FIFO (on ``r_data``, through the storage). Property-directed
reachability (``abc pdr``) proved the result FIFO unaided in 55 s and gave no
answer for the activation port within 300 s. The miter therefore asserts
invariants that relate the two forms, and they are proved with the outputs:

- The release form's ``next_tile``, ``next_bank``, ``occupancy`` and
  ``steps_ahead`` registers equal the current form's sums of its counted
  registers and the beat in the staging register. ``beat_valid`` is equal,
  and ``beat_load`` equals ``a_ready``.
- While ``beat_valid`` is high, the staged tile, bank and data are equal.
- The FIFO's stored count, both pointers' address bits, ``taken`` and
  ``places`` are equal, and every storage place that the read pointer can
  still reach holds the same result.

An activation column register is compared from its first strobe after the
reset, because neither form resets it, and a ``beat_valid`` left over from
power-up can load it at the reset edge with unlike contents.

================  ====================  ========  ====================
Port              Result                Depth     Time, one thread
================  ====================  ========  ====================
activation        proved by induction   2         94 to 134 s
result FIFO       proved by induction   2         3 s
================  ====================  ========  ====================

Both also close at depth 1, the activation port with one more invariant,
that no column is marked loaded before the compared cycles begin. A first
form of the miter held both resets low together in the first cycle, and it
proved the activation port in 25 to 36 s. It was replaced, because a reset
of the top does not bring ``rst_n`` and ``reset_n`` low in the same cycle
when ``reset_n`` was high before. The third cycle is then where the
comparison can begin, since both forms evolve from power-up contents
through the first edge.

Lockstep run
------------

``make port-lockstep`` runs the testbench unchanged under a wrapper top that
drives the release 1.0 top (``sma_top_r10``) from the same stimulus, and
compares ``w_ready``, ``a_ready``, ``r_valid``, ``r_data`` and ``scan_out``
of the two tops with ``!==`` between every pair of rising edges from the
second reset edge on. It takes the bench's nine runs and then each of the
eight tests with 20% and 50% stalls on ``w_valid``, ``a_valid`` and
``r_ready`` and seeds 1 to 3, from copies of the cases without their
figures and cycle limits. The runs use the team's four-state simulator
(see Tools of the flow), because it builds and runs a case in about a second
where Verilator needed 84 s to build both tops.

::

    PASS  test=layer,seed=1,stall=50: 6621 cycles equal (2 s)
    PASS  test=reset1,seed=3,stall=50: 2099 cycles equal, and 20 of the RTL's own assertion messages alike in both tops (1 s)
    57 passed, 0 failed

All 57 runs passed, 134,722 compared cycles in 44 s.

Equivalence check
-----------------

``make port-equivalence`` synthesizes each current port and proves the
netlist sequentially equal to its release 1.0 RTL, from one cycle of both
resets, with free registers. The activation port's netlist has 9,028 cells
(2,948 registers), and the FIFO's has 933 (302 registers). The activation
port took 248 s and 1.4 GB, the FIFO 119 s and 0.8 GB, at four search
threads. The two took 40 CPU minutes between them, so this check runs
outside CI.

Planted differences
-------------------

Each check was seen to fail on one changed line in a copy of each port. In
the FIFO's copy the storage counts as empty when the pointers differ only in
their wrap bits, and in the activation port's copy ``beat_last`` no longer
takes ``beat_valid``. The miter's fault runs are bounded model checks of 14
cycles with ``abc bmc3``.

==================  ===========================================  ============================================  ===========
Planted difference  Miter                                        Lockstep run                                  Equivalence
==================  ===========================================  ============================================  ===========
activation          differs in cycle 2 on ``step_ready``, 7 s    first run (workload), compared cycle 91,      differs,
                                                                 ``w_ready`` 0 against 1                       5.8 s
result FIFO         differs in cycle 12 on ``r_valid``, 3 s      run 16 (layer, seed 1, 20% stalls),           differs,
                                                                 compared cycle 252, ``r_valid`` 0 against 1   1.5 s
==================  ===========================================  ============================================  ===========

The bench's own nine runs did not reveal the FIFO's planted difference,
because no run without stalls fills the storage. The stalled runs did.

What failed or went unchecked
-----------------------------

Run reset1 with seed 3 and 50% stalls fires 16 messages "tile N returned a
credit it never had" and 4 "window late or wrong in column N" in both tops
alike, at the edges where the top leaves its one-cycle reset. The results
all match the model and the two tops agree in every cycle. The two
assertions use a disable condition that reads the reset after the edge, as
the README says under What is closed and what is open for every assertion
but the tile queue's, and that is the likely cause. It was not examined further, and the lockstep run lets such
messages pass only when they fire alike in both tops. Run assertion-reset-1
later found the cause and corrected the assertions (record
``runs/assertion-reset-1.rst``).

The miter covers each port alone. The lockstep run covers the top only
under the testbench's cases and seeds. The equivalence check compares the
current ports' netlists of a plain synthesis at SS, not of the flow's
synthesis with its register policy and clock gates.
