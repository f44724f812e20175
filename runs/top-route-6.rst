Port registers on a branch of their own
=======================================

Run top-route-6 took the top from synthesis to its final database with
the rebuilt tile (run tile-final-4) and two changes to the designed clock
tree, aimed at design review R13: the port registers should see the clock
at 560 to 590 ps at SS, where the neighbours that drive and take the
streams are balanced.

What was tried
--------------

- A delay buffer between the root buffer and the trunk, which moves every
  flop, tiles included, by the same amount: the tiles' flops aimed at 500
  ps at the tree, as the layout's timer reads it (506.4 ps reached).
- The 926 port registers (those that take a stream input or drive a
  stream output) on a branch of their own from the trunk: 58 by their
  clock pin and 146 clock gates whose flops are all port registers. The
  branch was delayed to 35 ps after the tiles' mean, the rest of the top
  to the tiles' mean.
- Setup repair without threshold swaps. With swaps, the repair after the
  tree resized every cell together and took SLVT from 19.1% to 28.9% of
  the top's cells, over the specification's 28%.

Results
-------

Flat clock check (``checks/clock_tree.sh`` on the flow's final netlist and
extracted parasitics, tiles from run tile-final-4):

- insertion delay: latest 576.5 ps at SS (limit 590), earliest 513.6 ps;
  skew 62.9 ps at SS and 42.8 ps at FF;
- tiles' means 527.8 to 537.0 ps, top flops' mean 535.4 ps;
- port registers: mean 566.8 ps, 551.4 to 576.5 ps, 29 of 926 under 560 ps.

Port timing against the neighbours' clock (``checks/port_timing.sh``,
590 ps at SS, 343.8 ps at FF): output hold at FF passed (+47.7 ps, where
top-route-5 had -4.2 ps), but setup at the activation inputs failed at SS
by 73.7 ps (top-route-5: 57.7 ps).

The flow's own final timing missed setup by 17.3 ps (TNS -1,929 ps) at
the activation inputs. Each such path runs through about 360 ps of hold
delay cells at SS: the port budgets count from the mean clock arrival
with a minimum delay of 0, so a port register that stands 35 ps later
needs that much more hold padding at FF, and the delay cells are about
three times slower at SS than at FF. The padding then costs more setup at
SS than the later clock gives.

Decision
--------

The separate port branch was dropped. The next layout keeps the root
delay and puts the whole top, port registers included, at the tiles'
mean, so that the port registers move with every other flop and need no
more padding than before.
