.. ============================================================================
.. r02_place_timing_driven.rst : timing-driven placement
.. ============================================================================

=========================================
r02: timing-driven global placement
=========================================

1. Change
=========

``GPL_TIMING_DRIVEN = 1`` on the netlist of r01. Note that the flow then
removes buffers before global placement, so the shift-enable tree and the
scan-out buffers that the stitch step builds are taken out and rebuilt by
repair.

2. Result
=========

The table compares the placed slack at the slow corner with r01.

============  ==========  ==========
Mode          r01 (ns)    r02 (ns)
============  ==========  ==========
tdic_flow     -5.095      +0.398
func_fr       -4.759      +0.734
func_hr       +0.817      +1.829
scan_shift    -2.275      -3.957
============  ==========  ==========

The rebuilt shift-enable tree holds strings of ``rebuffer`` cells with
inverter pairs, eight loads at most on a net, and every scan flop reached
with the right polarity. The floorplan check first failed here because it
followed buffers only, and now follows inverters too.

On the committed flow the same setting gave func_fr -0.530 ns on one end,
``scan_out[5]``: chain 5 ended on a capture register of bank 9 in the
north-east corner, and twelve ``inv_1`` carried its bit across the die to
the south channel (r03).

3. Open
=======

The scan_shift miss is on the CLK_FR port registers
(``u_out/u_valid_port/port_q``, ``u_in*/u_ready_port/port_q``,
``u_clocks/edge_now_q``), which SCAN_CLK clocks in shift while their data
come from the clock-generation registers that keep running on CLK_FR. It is
a constraint question, not a placement one.
