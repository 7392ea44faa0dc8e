Clock level budget at the 55% outline
-------------------------------------

The level budget follows from three figures of the outline: how far the
farthest tap lies from the clock entry, what a trunk stage costs at the slow
corner (ss, 1.60 V, 100 C) for the wire that it drives, and how deep the leaf
tree under the largest tap is. The sum of the three levels must stay under the
specification's 4.0 ns insertion limit with room for the routed wires and for
sign-off's own reading of the clock.

On the 55% outline (die 2,921.46 x 1,947.52 um, core inset 12 um) clk_core
enters at x = 1,460.7 um on the north edge, and the gates, the head buffer and
the strip drivers stand about 40 um below the core edge. The north COV row
(y = 1,454 to 1,871 um) leaves three channels of 54.74 to 55.2 um, centred at
x = 722, 1,460 and 2,199 um, so the trunk drops into strip 1 straight below the
pin. The middle row (y = 611 to 1,008 um) leaves six openings of 82.8 um,
centred at x = 53, 616, 1,178, 1,741, 2,304 and 2,867 um. The taps lie at
y = 1,914 um (north strip), 1,231 um (strip 1) and 520 um (strip 2), seven to a
strip and 414 um apart, and a tap of more than 400 loads is split by position.

=====================  ==============  ==========================
tap                    position (um)   way from the root (um)
=====================  ==============  ==========================
north strip, east end  2,570 1,915     about 1,130
strip 1, west end      46 1,231        about 2,080
strip 2, west end      73 520          2,765 shortest, 3,325 built
strip 2, east end      2,816 520       2,730 shortest and built
=====================  ==============  ==========================

The farthest taps are the ends of strip 2. The shortest way to the west end
runs down the middle channel of the north row and through any opening of the
middle row west of the pin (2.77 mm). The trunk takes the opening nearest the
pin (x = 1,741 um) for the whole strip, so its west end is reached over
1.66 mm from the root to that column and 1.67 mm along the strip.

A trunk stage is one cell driving one net of trunk wire (met3 and met4, 1.5
times the width, twice the spacing). The extracted trunk nets of the first run
on this outline carry about 0.19 fF/um. From the kit's ss tables, with each
cell's output slew fed to the next, a clkinv_16 and a clkbuf_16 take the
following for one stage, including the next cell's input.

===========  ==========================  ==========================
wire (um)    clkinv_16 (ns, slew)        clkbuf_16 (ns, slew)
===========  ==========================  ==========================
500          0.21, 0.16                  0.39, 0.18
900          0.31, 0.23                  0.51, 0.29
1,100        0.36, 0.28                  0.58, 0.35
1,400        0.44, 0.35                  0.68, 0.43
1,700        0.53, 0.41                  0.79, 0.52
===========  ==========================  ==========================

So an inverter drives a millimetre of trunk in about 0.33 ns and a clock
buffer in about 0.53 ns. The buffer's small input (7.5 fF against 38 fF) does
not pay for its intrinsic delay, because the wire's own load is 190 fF per
millimetre. The first run's trunk to the strip 2 west end used clock buffers
for its driver, strip node and relay and took 2.40 to 2.45 ns of trunk at ss
before any balance cell, 0.13 to 0.18 ns more than the same tables give
(2.27 ns).

The trunk is therefore built of inverters: driver, strip node, pair and tap,
four a branch, so every clock pin keeps its polarity. A strip node drives the
pairs on one side of its column up to 0.45 pF of wire and pair inputs, which
keeps it within about 0.55 ns and 0.5 ns of slew at ss without relays. For the
strip 2 west end the tables give:

==========  =========  ===========================================  ==========
stage       cell       load                                         ss (ns)
==========  =========  ===========================================  ==========
driver      clkinv_16  1.66 mm and three node inputs, 0.44 pF       0.43
strip node  clkinv_16  1.6 mm and its pairs, 0.45 pF                0.58
pair        clkinv_16  150 um and two taps, 0.11 pF                 0.31
tap         clkinv_16  leaf root, 0.08 pF                           0.17
trunk                                                               1.49
==========  =========  ===========================================  ==========

The gate level is the port net (0.19 ns at the gates' clock pins in the first
run) and an sdlclkp_4 into one driver input and its short wire (0.06 pF,
0.50 ns), or the head clkbuf_16 into three driver inputs (0.42 ns): about
0.7 ns. The largest taps hold 360 to 395 loads. Under such a tap the tree
builder makes clusters of 24 and two levels above them (an inverter root into
eight clock buffers, each into two or three leaves), about 0.7 ns at ss from
the tables, and the first run read 0.64 to 1.12 ns for these taps once routed.

The budget at ss is set from these figures with about 0.1 ns over each for the
routed wires:

=========  ===========  ==============================================
level      budget (ns)  derivation
=========  ===========  ==============================================
gate       0.8          port 0.19 and sdlclkp_4 into one driver 0.50
trunk      1.6          four inverter stages to the strip 2 west end, 1.49
leaf       1.2          largest tap of about 390 loads, 1.12 routed
sum        3.6          0.4 ns under the 4.0 ns insertion limit
=========  ===========  ==============================================

The budgets keep the values set before this outline, which now have a
derivation. The balance pads the taps with shorter branches. Its cells go ahead
of a tap only while that tap's trunk stays within the longest natural trunk,
and below the tap after that, so that the padding of a tap with a shallow leaf
tree falls into its leaf level. The latest pin is then the slowest branch
itself, about 0.2 + 0.5 + 1.5 + 1.1 = 3.3 ns at ss, and every other pin only
has to lie within the 0.6 ns skew limit below it.

Measured trunk
~~~~~~~~~~~~~~

The inverter trunk (commit 2943b8c) was routed on the outline's placement and
checked with ``make check_clock_tree`` and ``make clock_tap_table`` at ss. The
table's branches without their balance cells run from 0.750 to 1.781 ns,
against 0.919 to 2.446 ns for the clock-buffer trunk of the outline's first
run (commit cb62f9a). The strip 2 west branch reads:

===========  ==================  ==============
stage        tables (ns)         routed (ns)
===========  ==================  ==============
driver       0.43                0.39
strip node   0.58                0.69
pair         0.31                0.44
tap          0.17                0.26
trunk        1.49                1.78
===========  ==================  ==============

The strip node's 1.6 mm net reads slower than the tables give for its load,
and it leaves 0.56 ns of slew at the far pair's input, which slows the pair and
the tap. So the far branch alone takes 1.78 ns of trunk, 0.18 ns over its
budget, and the trunk level does not meet 1.6 ns on this outline with one
strip node column for strip 2. With the measured far branch the three levels
sum to 0.8 + 1.9 + 1.2 = 3.9 ns, which leaves 0.1 ns under the insertion limit,
too little for sign-off's own reading of the clock, so the budget is kept at
0.8, 1.6 and 1.2 ns and the trunk row stays a listed miss.

==========================  ===============  ===============
figure at ss                commit cb62f9a   commit 2943b8c
==========================  ===============  ===============
clk_core                    3.510 - 3.992    2.823 - 3.247
skew                        0.483            0.424
gate level                  0.591            0.724
trunk level                 2.950            2.194
leaf level                  1.124            1.022
natural trunk               0.919 - 2.446    0.750 - 1.781
worst clock slew            0.593            0.561
==========================  ===============  ===============

The trunk level of 2.194 ns is not the far branch but a north strip tap
(``clock_core_tap_128387``, natural trunk 0.882 ns) with five balance cells
ahead of it. On global routes the estimates read the far branch's natural
trunk at 2.036 ns, 0.26 ns over its extracted value, and the balance capped
the cells ahead of the taps there. The routed balance then puts its own cells
ahead of a tap. Three further arrangements were routed and not kept:

==========  ==================================================  =======  =======  =======  ==========
commit      change                                              gate     trunk    leaf     latest pin
==========  ==================================================  =======  =======  =======  ==========
55415ef     strip nodes up to 0.3 pF, cells ahead of a tap      0.709    1.882    1.417    3.199
            within the trunk budget less one routed cell
c66f5ee     a channel column and a driver for each side of      0.852    1.832    1.396    3.334
            strip 2, cells below a tap within the leaf budget
3d7e115     strip 2 nodes drive the taps, relays in strip 1,    0.711    1.871    1.325    3.233
            balance margin 0.1 ns
==========  ==================================================  =======  =======  =======  ==========

Lighter strip nodes loaded the driver with more node inputs, and the far
branch rose to 1.86 ns. A column for each side brought the strip 2 west branch
to 1.56 ns, but the south gate then drove two inverter inputs and its level
reached 0.852 ns. Without pairs, each strip 2 node drove several taps over up
to a millimetre, and the taps took 0.34 to 0.47 ns behind 0.58 ns of input
slew. That layout also failed setup at ss by 0.829 ns in the south cluster,
which was not traced. In every arrangement the four-inverter branch to the far
strip took 1.56 to 1.86 ns on the routed wires, so no arrangement tried meets
the 1.6 ns trunk budget at ss with room to spare.
