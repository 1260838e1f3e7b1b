R060: trial layouts of release 1.8 and the fixes they asked for
===============================================================

Both levels were laid out from the working tree's RTL while the mends were
made (``make top-final THREADS=8``, build folder of the working checkout),
before the release run. Each trial below failed a stage or a check, and the
fix went into the flow before the next.

Lane: global route overflow
---------------------------

With release 1.7's logic synthesized into the lane, placement held 16,440
logic cells (release 1.6: 16,111) at 0.564 of the free area, and the global
route left one track over capacity::

    violation type: Horizontal congestion
    srcs: ... net:u_buffer.write_data\[31\] ... net:u_window.stage_in_range\[5\] net:u_window.stage_lost\[0\] ...
    comment: capacity:20 usage:21 congestion:1
    bbox = (748.8000, 986.4000) - (756.0000, 993.6000) on Layer -

The edge lies at the record store's north edge, among the window selector's
stage nets and the store's write data. Metal3, horizontal, keeps 0.35 of its
tracks back in place of 0.4; the lane then routed with no overflow, no router
DRC and no antenna fault (20,894 cells, setup +0.361 ns and hold +0.095 ns in
the flow's timer).

Window selector margin
----------------------

``make window-slack`` on that layout failed only because ``older_due``, a
register of release 1.7's change, was in no group. With it among the marks
and ages::

    u_lane0  entries             288     0      2.662       0  u_lane0/u_window.g_entry[7].state[1]$_DFFE_PN0P_/D
    u_lane0  stream_match         83     5      1.046       0  u_lane0/u_window.stage_keep[0]$_DFF_PN0_/D
    u_lane0  marks_ages          118     0      1.818       0  u_lane0/u_window.start_crossing[11]$_DFF_PN0_/D
    u_lane0  descriptors          25     0      2.098       0  u_lane0/u_window.write_pointer[7]$_DFFE_PN0P_/D
    PASS window selector setup slack at the slow corner: every group at 0.5 ns or more

Release 1.7's mapping had left the stream match at 0.211 ns (R058); the
synthesized change keeps 1.046 ns, so ``window_slack`` leaves the pending list.

The top's register comparison
-----------------------------

The sign-off's ``rtl`` check on the trial's top without its ``[[retimed]]``
entry (a copy of the configuration in the build folder,
``--only rtl,equiv``)::

    PASS  equiv        6 of 6 items passed, 14 s
    FAIL  rtl          5 of 6 items passed, 99 s
            fail registers: 29 of 3053 registers' next states differ from the RTL: u_accept.entry_coin_invalid[0], ...

Its list of points holds 24 registers that differ
(``u_accept.entry_coin_invalid``, ``entry_ready`` and ``entry_unaligned``, 8
each) and, undecided, ``u_builder.crc``, ``crc_word`` and ``data_out_q``, which
the check takes on its random runs. With the three ``u_accept`` patterns alone
under ``[[retimed]]`` the ``rtl`` check passed. The equivalence checker's
proof of the trial's final netlist against the RTL (``make top-equiv-final``)::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free (not paired one to one),
    assuming inputs held at constants: scan_en=0, scan_mode=0; the golden powers up in whatever
    state serves; golden_x: dont_care ...

The proof of the synthesized netlist (``make top-equiv-synth``) gave the same
verdict on release 1.7's RTL at the start of this work. The configuration's
entry now lists the three queue flags with that reason, and ``make signoff``
runs both proofs.

Top: scan clock balance in the ECO stage
----------------------------------------

With the mended top the ECO stage stopped::

    shift clock against u_clocks.u_lhc_mux.u_cell: u_clocks.u_cfg_mux.u_cell 3.706 ns, u_clocks.u_lhc_mux.u_cell 3.362 ns, u_clocks.u_ro_mux.u_cell 3.207 ns
    eco round 1: 1 delay cells added, 2 taken out, 5 nets routed again
    shift clock against ...: u_clocks.u_cfg_mux.u_cell 3.278 ns, u_clocks.u_lhc_mux.u_cell 3.362 ns, u_clocks.u_ro_mux.u_cell 3.483 ns
    eco round 2: 0 delay cells added, 1 taken out, 3 nets routed again
    shift clock against ...: u_clocks.u_cfg_mux.u_cell 3.278 ns, u_clocks.u_lhc_mux.u_cell 3.362 ns, u_clocks.u_ro_mux.u_cell 3.207 ns
    eco round 3: 1 delay cells added, 0 taken out, 4 nets routed again
    Error: eco.tcl, 93 the scan clock trees are still apart after 3 routed rounds

One delay cell moved the ro mux's tree by 0.276 ns on the routed wires, and the
stage counted 0.19 ns a cell, so the tree swung between 0.155 ns early and
0.121 ns late. The stage now counts 0.25 ns (``eco_shift_delay_step``), and
the top converged in two rounds (cfg 0.084 ns early, ro 0.121 ns late).

Top: slew at a clock gate's test enable
---------------------------------------

The sign-off's slack and electrical checks on that layout::

    PASS  slack        42 of 42 items passed, 70 s
    FAIL  electrical   17 of 19 items passed, 70 s
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_clocks.g_lane[3].u_gate.u_cell/SCE 2.565 ns (at most 2.507)

The pin sits on ``scan_mode``, routed from the west edge to lane 3's clock
gate; the flow's timer read it under the limit. The ECO stage now repairs slew
with the scan controls free on the extracted wires with a 20% margin at the
top, which added one buffer::

    PASS  slack        42 of 42 items passed, 70 s
    PASS  electrical   19 of 19 items passed, 70 s
    figures: period_ns=8.3167 setup_slack_ns=0.69776 hold_slack_ns=0.12853

The lane's slack and electrical checks passed on the first trial (setup
+0.452 ns, hold +0.095 ns). The own checks of flat timing, reset release
(3,878 ends a lane), the clock check, the sampling spread, channels, TM2.bR,
supply pins and utilization passed on the trials that reached them.

Not judged here
---------------

The whole sign-off, the hand-off and the gate-level runs; they are in the
release run (R061).
