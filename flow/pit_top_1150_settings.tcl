# =====================================================================
# pit_top_1150_settings.tcl
# Layout settings of the top level at the 1.15 GHz grade
# =====================================================================

# The grade keeps the release's outline, lane places, pins and grid;
# only the settings below differ, each with its reason.
source flow/pit_top_settings.tcl

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# Each chain's scan_out passes an AND gate with test_mode beside its
# port, so that outside test scan_out is 0, as the RTL ties it, and no
# functional path reaches the port; test_mode is 1 for a whole scan
# test, so shift and capture see the chain as before. In release 1.2 the
# lane's end latch, opened on the falling edge, drove scan_out across
# the top in half a period: flat timing met it by 0.1 ps at 943 ps, and
# it would miss by about 37 ps at 869 ps. Ending the chains on a top flop
# and a latch beside the port instead (scan_tail) made scan_out follow
# that flop in functional use, which the testbench's check that
# scan_out stays 0 failed on the final netlist. A gate on scan_en lost
# the bit that scan_out holds between the last shift and the capture,
# which a tester reads with scan_en already 0 (the scan shift check).
set scan_out_gate {AND2x2_ASAP7_75t_R test_mode}
# Each scan_out port gets a buffer of its own after its gate: the
# flow's port buffering passed over those ports, whose output the
# constraints hold at 0, and the sign-off's electrical check found them
# meeting the gate directly.
set scan_out_buffer BUFx2_ASAP7_75t_R
# The latch ahead of each lane stands below the lane's first scan input.
# Beside the segment's last flop, up to 200 um from the pin, its half
# period into the lane's first scan flop missed flat timing by 0.7 ps.
set lockup_at_lane 1

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------
# Spare gates for metal-only ECOs. Each group is placed at the centroid
# of the registers that its patterns match, and its flops take their
# clock. The mix follows the counts of the routed top netlist, led by
# INV, AO32, NAND2, AND2, AO221, AND3 and NOR2, with four flops a group
# for the state of the dispatcher and the switches. The tree stage
# removes every BUF whose output is unloaded, so none is a spare. An AND2
# or OR2 with its inputs joined serves as a buffer.
set spare_mix {
    INVx1_ASAP7_75t_R     4
    NAND2x1_ASAP7_75t_R   7
    NOR2x1_ASAP7_75t_R    6
    AND2x2_ASAP7_75t_R    4
    OR2x2_ASAP7_75t_R     3
    AND3x1_ASAP7_75t_R    2
    AO21x1_ASAP7_75t_R    2
    AO22x1_ASAP7_75t_R    3
    AO32x1_ASAP7_75t_R    4
    AO221x1_ASAP7_75t_R   3
    AO222x2_ASAP7_75t_R   2
    OAI22x1_ASAP7_75t_R   2
    XOR2x2_ASAP7_75t_R    2
    DFFHQNx1_ASAP7_75t_R  4
}
set spare_groups [list \
    dispatcher  {u_dispatcher.*}                                                 $spare_mix \
    write_path  {u_write_switch.* g_port*.u_write_slice.*}                       $spare_mix \
    read_path   {u_read_switch.* g_port*.u_read_slice.* g_port*.u_old_slice.*}  $spare_mix \
    registers   {u_registers.* u_apb_bridge.* u_bist_control.* u_tap.*}         $spare_mix \
]
# A tie drives at most spare_tie_loads inputs, so that each tie net
# stays within a few cells of its loads.
set spare_tie       TIELOx1_ASAP7_75t_R
set spare_tie_loads 24

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# u_bist_control.running gates every hst_tready port and, routed, stood
# 45 ps after the top registers' mean clock, so flat timing, whose
# budgets count from the mean of top and lanes together, missed
# hst_tready[0] by 16.5 ps (flow parasitics). It takes its clock one
# stage earlier if it keeps 60 ps of hold there. The port slices'
# registers stay on their leaves, since a whole stage took them 60 ps
# ahead of the mean, past the 5% port skew that sign-off allows.
set early_launch_ports {hst_tready[*]}
set early_launch_cells {u_bist_control.running*}
set early_launch_hold  60.0
