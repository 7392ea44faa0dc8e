Stage rules of the build
========================

In a build folder whose stages had all been made, the first ``make a1`` rebuilt the SRAM views,
synthesis and every A0 stage before revision A1's own stages. The copy of that folder kept the
trace: the views, ``1_synth.v`` and ``2_1`` to ``2_5`` carry times 18 minutes after the rest of
the flow, while every content stamp kept its earlier time, so no input had changed.

Cause
-----

Each stage depends on content stamps, and each stamp depends on its file and on the phony
target ``FORCE``, so that its recipe always runs and rewrites the stamp only when the sum
changes. The Makefile also held ``.SECONDARY:`` without names, which makes every target
secondary. GNU make 4.4.1 then skips a secondary prerequisite that does not exist and judges the
target behind it by that prerequisite's own prerequisites, down the chain. ``make a1`` met such
a missing stamp first (the stamp of A1's final DEF, which no earlier run had written), and the
walk below it reached ``FORCE`` under every stamp. ``FORCE`` never exists, so make judged each
target on the way out of date. ``make --debug=b a1`` shows it with no newer prerequisite::

    Must remake target 'build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef'.
    Makefile:36: update target 'build/flow/views/...lef' due to: unknown reasons
    Prerequisite 'build/flow/stamps/tools/synth.tcl.sha256' is older than target 'build/flow/1_synth.v'.
    ...
    Must remake target 'build/flow/1_synth.v'.

``make final`` in the same folder redid nothing, because all of its stamps existed. A small
Makefile with three stamped stages shows the same: with ``.SECONDARY:`` the removal of one stamp
reran all three stages, without it only the stage that reads the stamp.

Fix
---

``.SECONDARY:`` is gone, and no target of the build is an intermediate file, since every stamp
and stage output is named in a rule. A missing stamp now reruns only the stage that reads it.
Revision A1's patched RTL copy and its synthesis depended on file times, so a checkout or merge
reran them. They now depend on the content stamps of the RTL, the design description, the
patches, the synthesis script, the settings, the constraints and the SRAM views. The link from
A1's folder to the SRAM views is relative, so that a copied build folder uses its own views.

Runs
----

We ran ``make --debug=b`` on a copy of the build folder, with stand-in commands for synthesis
and the layout runner that log their call and touch their output without changing it, and
then on the build folder itself (pinned to cores 13 and 14).

==========================================================  ==========================  ============================
case                                                        rules before                rules after
==========================================================  ==========================  ============================
``make a1`` in a folder with A0 built and no A1 stamps      views, synthesis, all 15    the three A1 stages and the
                                                            A0 stages, then A1          A1 GDS
second ``make a1``                                          (not run)                   nothing
``make final`` twice in the built folder                    nothing                     nothing (2.2 s, stamps only)
``touch flow/global_route.tcl``, then ``make final``        (not run)                   nothing
a comment added to ``flow/global_route.tcl``                (not run)                   global route only
the same, when the global route's output changes            (not run)                   global and detailed route
==========================================================  ==========================  ============================

In the build folder itself, ``make final`` twice and the touched ``global_route.tcl`` redid
nothing. ``make a1`` with commands that fail at once (so that nothing was rebuilt) asked first
for A1's ``1_saturate.odb``, whose script has changed since its stamp, and for no A0 stage.

Not checked: a real rebuild of any stage after a content change, since the stand-in commands
do not run the flow. ``make -n`` still prints every stamp's recipe, and the stages behind them,
because it takes every remade stamp as changed.
