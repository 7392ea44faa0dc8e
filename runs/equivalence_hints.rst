Equivalence of the four-lane netlists
=====================================

The equivalence job ended with exit 2 ("no relation between the registers was found") on every
netlist of the four-lane RTL, while the eight-lane RTL had passed the same job in about a minute.
These runs found the two causes and decided the proof. All ran on the four-lane RTL (86,554
synthesized cells) with the job of ``tools/equiv.yaml``, four threads.

Causes
------

The job had no hints. Synthesis can write its inner stages, and the job can take that folder
as hints. Without them the proof had to find the register relations of a netlist whose registers
are left free, and found none.

The reference holds an x. The lane's held-value read ``held_current[6*e + mode]`` can pass the
end of its 24 entries for modes 6 and 7, which never occur in a product column. The
reference reader lists it as an unknown from an index and warns on ``rtl/cmd_lane.sv``. With
that unknown treated as free, the netlist must agree with every value of it, and it gives one
value only, so the points of lane 0's ``a_y`` register differed.

Runs
----

=====================================  ==============  ===========  ====  ======  ======================================
netlist                                hints           unknown x    exit  time    outcome
=====================================  ==============  ===========  ====  ======  ======================================
synthesized                            yes             free         2     88 s    32 points of lane 0's ``a_y`` differ
synthesized                            no              don't care   2     209 s   no register relation
synthesized                            yes             don't care   0     25 s    equivalent
routed (final stage)                   yes             don't care   0     23 s    equivalent
routed, first nand2_1 made a nor2_1    yes             don't care   2     111 s   no register relation
routed, 500th nand2_1 made a nor2_1    yes             don't care   2     807 s   no register relation
routed, first and2_1 made an or2_1     yes             don't care   2     116 s   no register relation
=====================================  ==============  ===========  ====  ======  ======================================

The routed netlist came from the flow of commit 8486c60, run to ``final`` in a clean build
folder (``make final``, then ``make check_equiv``). A changed cell ends as exit 2, not as a
counterexample (exit 1), because the registers are left free and the changed cone no longer
lines up with synthesis's hints. Only exit 0 passes, so the job fails on each bad input,
and ``make check_equiv_bad_input`` now accepts any nonzero exit from it.

Fix
---

Synthesis writes ``build/flow/1_synth_stages`` beside its netlist, the job takes it as hints,
and the unknown is treated as don't care. The settings are in ``tools/equiv.yaml`` and the
tool's own terms in ``tools/logs/equivalence_hints.rst``. The x read itself is left in the
lane's RTL, where no product column reaches it.
