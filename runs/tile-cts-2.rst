Tile clock tree: slew aim and hold cells
========================================

The tile has 5,412 flops behind 907 clock gates (ICGx1), about six flops a
gate. The clock tree stage builds the tree from LVT buffers, reads the
constraints again so that the port budgets follow the tree, repairs setup
at SS and hold at FF, and legalizes. The tile's share of the clock budget
is 280 ps of insertion at SS and 40 ps of skew.

Cause
-----

With the slew aim that the tree builder takes from the libraries (33 ps at
SS), a gate alone could not drive its flops, so the builder put a buffer
behind nearly every gate. It made 1,011 clock buffers, 861 of them
BUFx16f, and 1,000 of them leaves. The fanouts of the clock nets were
mostly five and six, which are the gates' own flops.

Hold was then the larger problem. Every tile input goes straight into a
register and its budget starts at 0 ps, so each of the 760 inputs needs
about 45 ps of delay at SS, and the chain hops from QN to SI need it too.
With the platform's bar on fractional sizes the delay cells (HB1xp67 to
HB4xp67) were out of reach.

Fix
---

The clock slew limit at SS is set to 55 ps before the tree is built, so a
gate drives its own flops, and hold repair may use the delay cells. The
limit was first given as the builder's own slew aim, and then as
``set_max_transition -clock_path``, where the builder aims somewhat below
it (42 ps). The second kept more buffers in the tree, gave a later but
tighter clock and 15 ps more setup slack on the routed tile, and is the
one in the flow.

======================  ==============  ==============  ================
Figure                  Library aim     Aim 55 ps       Limit 55 ps
======================  ==============  ==============  ================
Clock buffers           1011            356             649
Mean arrival SS (ps)    214.0           197.1           215.3
Skew SS / FF (ps)       n/a             17.8 / 10.7     12.9 / 8.4
Latest arrival SS (ps)  239.2           226.2           242.8
Hold cells              not run         860 + 405       781 + 379
Setup SS routed (ps)    not run         10.4            25.4
Hold FF routed (ps)     not run         8.8             8.8
Cell area (um2)         n/a             3,928           4,030
======================  ==============  ==============  ================

Mean arrival and skew are taken midway between early and late at each
flop, as the port budgets count them. The latest arrival is the late one,
derates included. The routed figures are from the flow's own extraction
after fill.

Not checked
-----------

The first column was only built and timed at placement, without repair.
Useful skew was not tried. Clock power rose with the buffers (3.5 mW of the
tile's 5.7 mW in the sign-off run of the middle column).
