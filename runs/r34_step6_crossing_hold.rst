Run r34: hold between clk and pclk in the test modes, before the fix
=====================================================================

The test modes' constraints sourced the shared file, which sets
``set_false_path -hold`` both ways between ``clk`` and ``pclk`` because the
two clocks have no phase relation. That holds in func mode only. In shift
and capture both clocks come from the tester with one waveform, and the
stuck-at grade's capture cycles pulse both at the same instant. A ``pclk``
flop then launches at the ``pclk`` insertion (about 1.0 ns at slow) and a
``clk`` flop behind it samples at the ``clk`` insertion (2.0 to 2.2 ns), so a
short path lets the new value through where the patterns expect the old
one.

We rebuilt the layout of commit d0ecf40 (the one of runs r32 and r33) from a
clean checkout of f73b772 with an empty build folder and timed it with the
sixth stepping's new test constraints, which drop the crossing exceptions
in shift and capture: ``signoff run signoff/mdu_step6.toml --only slack`` on
a copy of the configuration that names that layout. It fails in both test
modes at every corner, on the same 31 endpoints: the 29 bits of the
configuration receiver's data register, the first stage of the
configuration request synchronizer and the first stage of the status
acknowledge synchronizer.

::

    FAIL  slack        57 of 63 items passed, 73 s
            fail hold/shift/slow_1p08V_125C: -0.47385 ns (at least 0), u_apb.u_status_receive.acknowledge$_DFFE_PP0P_/Q to u_config.u_status_send.u_acknowledge_sync.stage1$_DFF_PP0_/D; 31 of 17203 endpoints miss, by 8 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.25708 ns (at least 0), u_apb.u_config_send.request$_DFFE_PP0P_/Q to u_config.u_config_receive.u_request_sync.stage1$_DFF_PP0_/D; 31 of 17203 endpoints miss, by 6.423 ns in all
            fail hold/capture/slow_1p08V_125C: -0.47383 ns (at least 0), u_apb.u_status_receive.acknowledge$_DFFE_PP0P_/Q to u_config.u_status_send.u_acknowledge_sync.stage1$_DFF_PP0_/D; 31 of 17194 endpoints miss, by 7.999 ns in all
            fail hold/capture/fast_1p32V_m40C: -0.25708 ns (at least 0), u_apb.u_config_send.request$_DFFE_PP0P_/Q to u_config.u_config_receive.u_request_sync.stage1$_DFF_PP0_/D; 31 of 17194 endpoints miss, by 6.423 ns in all

The worst path at slow in capture, from the sign-off command's hold report:

::

    1.0160 ^ u_apb.u_status_receive.acknowledge$_DFFE_PP0P_/CLK (sg13g2_sdfrbpq_1)
    1.5003 v u_apb.u_status_receive.acknowledge$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
    1.5050 v u_config.u_status_send.u_acknowledge_sync.stage1$_DFF_PP0_/D
             data arrival time 1.5050
    2.2366 ^ u_config.u_status_send.u_acknowledge_sync.stage1$_DFF_PP0_/CLK
    2.2866   clock uncertainty
    1.9788   library hold time -0.3078
             slack (VIOLATED) -0.4738

``make step6-crossing-hold`` on that run reports 31 of 31 ``pclk`` to ``clk``
endpoints below zero in capture (worst -0.474 ns at slow, -0.257 ns at
fast); the ``clk`` to ``pclk`` direction has +1.449 ns at slow and +0.536 ns
at fast. The layout's own repair stage, run with the new constraints on the
new netlist, finds the same 31 endpoints in shift before it repairs them
(-0.969 ns at slow, 35 endpoints at fast before repair, run r35).

The fix is the first of the two that the problem allows: the inter-clock
hold exception stays in func mode only, and shift and capture time the
crossings as paths within one clock, for setup and hold. The alternative,
one clock domain a capture, would have changed the grader, its chain
simulation and the patterns and left the exception untrue of any pattern set
that pulses both. Run r35 is the sixth stepping laid out with it.

Not run: the rest of the sign-off checks on this layout, which run r33
covers.
