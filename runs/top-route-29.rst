Trials on the stream inputs' setup against the neighbours
==========================================================

After the closing run (top-signoff-6) the own port timing check still
failed on the stream inputs at SS against neighbours at 590 ps. Runs
top-route-25 to top-route-29 tried the two causes found in run
top-route-24 (record ``runs/top-route-24.rst``): logic that the RTL puts
between two inputs and their registers, and hold padding on the activation
data inputs that the extracted layout does not need. They ran in build
folders of their own, from the placed database of commit 0c3cc11 where the
RTL was unchanged, at four threads. None of these changes is in the
design. They stand on the branches ``port-inputs`` (commit 1e7deba, the
state of top-route-29) and ``neighbour-inputs`` (commit a50b79e,
top-route-27), and are described here so that they can be made again.

Changes tried
-------------

RTL A (activation port)
  ``beat_data`` loads whenever the port is ready, from a copy of the
  ``a_ready`` register (``beat_load``), instead of on ``a_valid & a_ready``.
  A beat that was not accepted is never used, because ``beat_valid`` stays
  low. ``a_valid`` then reaches one register's logic, not the clock gates
  of all 576 data bits.

RTL B1 (result FIFO, first form)
  The count of stored results worked out for both values of ``r_ready``,
  which then picks one.

RTL B2 (result FIFO, second form)
  No count register: each pointer carries a wrap bit above its three
  address bits, the storage is empty when they are equal, and ``r_ready``
  only enables the read pointer's step.

Flow N (inputs timed against the neighbours)
  In the stages that repair, the stream inputs' maximum delays grow by the
  neighbours' 590 ps less the late SS arrival at sign-off's reference
  register, so that repair sees their setup as the own check does; the
  minimum delays stay at sign-off's 0. The final stage reports with
  sign-off's budgets.

Each RTL form passed all ten runs of ``make bench``. Neither was run
through the sign-off command or the equivalence check.

Results
-------

Flow figures of the final stage (sign-off's budgets) and the own port
timing check on the final netlist with the layout's own parasitics,
neighbours at 590 ps at SS. The last four columns are the worst input
setup of each group.

============ =========== ================ ========= ========= ========= =========
Run          Change      Setup / hold     a_data    a_valid   w_*       r_ready
============ =========== ================ ========= ========= ========= =========
top-route-24 none        -4.9 / +7.6 ps   -12.7     -22.7     +10.1     -24.5
top-route-25 A, B1       +22.4 / +10.9    -10.3     -0.4      -25.9     -34.4
top-route-26 A, B2       +0.5 / +11.1     -37.3     -4.7      +47.9     -18.0
top-route-27 N           -1.0 / +9.2      -7.8      +4.8      +0.5      -16.9
top-route-28 A, B2, N    +5.4 / +12.2     -21.4     +3.6      +42.1     -3.4
top-route-29 A, B2, N,   +10.6 / +10.9    -21.4     +3.6      +49.9     -3.4
             lead again
             after
             routing
============ =========== ================ ========= ========= ========= =========

What they show:

- Synthesis merged RTL B1's late select back into the adder
  (top-route-25: ``r_ready`` still reached ``stored[3]`` through three full
  adders). RTL B2 removes the count, and ``r_ready`` then reaches the
  output register's load select instead (-18.0 ps in top-route-26, -3.4 ps
  with flow N in top-route-28).
- RTL A and flow N each bring ``a_valid`` near or above zero.
- The activation data inputs swing from -7.8 to -37.3 ps between runs with
  the same RTL. In top-route-26, ``a_data[257]`` went through eight hold
  buffers, 260 ps at SS, and still had 67.1 ps of hold slack at FF on the
  extracted layout; in top-route-24 ``a_data[239]`` had seven and 56.4 ps.
  The tree stage's estimate pads them for more than the routed layout
  needs, and no later stage takes padding out.
- Flow N's lead follows the estimate of each stage: 38.9 ps at the tree
  stage and 17.8 ps at global routing in top-route-27. Top-route-29
  measured it again on the extracted routes before the routed repair:
  19.3 ps, against 19.4 ps at its global routing, so the global routes'
  figure stands, and the routed repair changed none of the inputs' worst
  paths (top-route-29 equals top-route-28 there). The tree stage reads
  the reference register about 20 ps earlier than the later stages, and it
  is there that the activation data inputs get their padding.
- The top's mean arrival moves with the synthesis: 504.6 ps at SS in
  top-route-24 and 492.8 to 498.8 ps with RTL A and B, which costs the
  weight inputs as much when it comes early.

Next
----

RTL A and B2 with flow N close ``a_valid`` and nearly close ``r_ready``;
what stays is the activation data inputs' excess padding, which wants hold
repaired on the extracted routes, with padding that the routed layout does
not need taken out again as a scripted stage. The RTL change needs the
equivalence and sign-off checks and a new closing run.
