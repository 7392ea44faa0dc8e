Revision A1 nets kept by kit cells in ingest
============================================

The spare check (``make check_spares``) failed on the synthesized netlist because two of the
revision A1 nets did not survive synthesis. The reserved status bit was a constant in ingest,
so synthesis folded it into the register file and the net ``status_reserved`` lost its name,
although the script named it in ``set_dont_touch``. The clear strobe ``clear_reserved`` had no
reader in ingest, so it ended in the register file.

Fix
---

Ingest now drives the reserved bit from a tie cell of the kit (``cmd_tie_low``, a ``conb_1``) and
ends the clear strobe on a kit buffer (``cmd_spare_buffer``, a ``buf_1``) whose output stays
open for revision A1. Both cells are named in ``a1_cells`` in ``flow/settings.tcl`` and kept by
the synthesis script with ``set_dont_touch``. The RTL behaves as before, because the tie cell
gives the same 0 and the buffer drives nothing.

Runs, all with the same flow settings and at most four threads a tool:

=========================================  ==============================  ==============================
run                                        before (RTL at ba9b7af)         after
=========================================  ==============================  ==============================
``check_spares`` on ``1_synth.v``          fail, 2 of 4 A1 nets            pass, 4 of 4 A1 nets
``check_spares`` on ``3_4_place.def``      not run                         fail, see below
synthesized cells                          131,382                         130,352
estimated slack at synthesis               0.18 ns                         0.03 ns
sign-off lock, design, bench               not run                         pass (bench 14 of 14)
sign-off coverage                          not run                         pass (3 of 3)
ingest and projection unit runs            not run                         15 passed, 0 failed
``check_reset_x``                          not run                         pass, 929 cycles
=========================================  ==============================  ==============================

After the change the synthesized netlist gives::

    ok: status_reserved from u_ingest.u_reserved_tie.u_cell to the register file
    ok: clear_reserved from u_regs.u_status.clear_pulse[9]$_SDFF_PP0_ to ingest

The cell count and the estimated slack moved with the new netlist. The latest estimated path now
runs in the projection (``u_project.p4_out`` to ``u_project.m_high[5][28]``), which the change
does not touch.

Open
----

The placed layout loses both cells again. Global placement replaces the tie cell with its own
tie beside the register file (``repair_tie_fanout``), and its repair removes the buffer, whose
output has no load. A trial of the global placement stage with ``set_dont_touch`` on
``a1_cells`` kept both, but placement then put them beside their other ends in the north strip,
about 620 um and 670 um from the tone-mismatch register. The layout still has to hold both cells
under ``dont_touch`` and move them beside the tone-mismatch register in the spare stage, before
detailed placement. ``dont_touch`` must not go on ``clear_reserved`` or on a spare flop's loop
net before the chains are stitched, since a connection to such a net is refused (ODB-0373).

The structure check of sign-off was run once on the netlist of the taps stage
(``2_5_taps.def``), which still holds both cells. It listed only block ports as constant
outputs (``s_axi_bresp``, ``s_axi_rresp``, ``scan_out``) and unread inputs (bits 1 and 0 of both
bus addresses, ``scan_in``), so the tie cell and the open buffer need no ``[[allow]]`` entry. The
scan ports and the undriven scan inputs of that netlist go with the chains. The bus response and
address bits were not looked at further.
