A1's undecided register
=======================

Sign-off's equiv left ``u_project.m_low[3][23]`` undecided on revision A1 after 31 minutes
(runs/signoff_third.rst) and decided every register on A0. The check proves the final
netlist equal to the synthesized netlist that the configuration names. For A0 that is
``build/flow/1_synth.v``, from which the routed netlist was built. For A1 it is
``build/a1/synth/akikiki_cmd.v``, a second synthesis of the patched RTL, while A1's routed
netlist is A0's routed netlist with spare cells connected.

Cone of the register
--------------------

We wrote netlists from A0's and A1's final DEFs (``checks/write_netlist.tcl``) and traced the
register's D input back to registers, ports and SRAM outputs in each netlist. Every cone has
the same 50 inputs, the accumulator, sample, mode data and select registers of mode 3, as the
RTL gives (``m_low[k]`` is ``multiplicand[k]`` times the low byte of ``mode_value[k]``). The
patches of A1 do not touch these lines.

==============================  =====  ===========================================
netlist                         cells  structure
==============================  =====  ===========================================
A0 synthesized                  613    28 fa_1, 17 fa_2, 12 o221ai_1, 29 xnor2_1
A0 routed                       814    A0's synthesis with repair buffers and sizes
A1 routed                       814    the same cells, pins and nets as A0 routed
A1 synthesized (patched RTL)    593    29 fa_1, 45 fa_2, 37 o221ai_1, 14 xnor2_1
==============================  =====  ===========================================

The ECO left the cone as it was, but the second synthesis built the product in another form.
Its change in ``cmd_project.sv`` made synthesis lay out the whole module afresh (its internal
net numbers moved, ``_088299_`` against ``_089001_`` at the register's D), although the
product itself is the same in both RTL versions.

Proof of the cone alone
-----------------------

Each pair of cones went into one miter (Yosys with the kit's typical Liberty, ``iprove`` in
ABC, one core):

====================================  ==============  ========
pair                                  result          time
====================================  ==============  ========
A0 routed against A0 synthesized      equal           0.2 s
A1 routed against A0 synthesized      equal           0.2 s
A1 routed against A1 synthesized      equal           70 s
====================================  ==============  ========

Two multipliers of different structure share few internal points, so the proof falls back on
search, which grows fast with the width. Sign-off's equiv did not finish that search within
its budget for this one register.

Fix at the cause
----------------

A1's reference for equiv should be the netlist that A1 is made from: A0's synthesized netlist
with A1's two changes applied, instead of a second synthesis of the patched RTL. The cone
then compares as A0's does. A1's routed netlist against the patched RTL stays covered by
sign-off's rtl check, which passes, and by ``make check_equiv_a1``. The sign-off command itself
did nothing wrong. Not run: sign-off's equiv on A1 with such a reference, which does not exist
yet.
