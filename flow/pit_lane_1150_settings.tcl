# =====================================================================
# pit_lane_1150_settings.tcl
# Layout settings of the lane partition at the 1.15 GHz grade
# =====================================================================

# The grade keeps the release's outline, macros, pins, grid and scan;
# only the settings below differ, each with its reason.
source flow/pit_lane_settings.tcl

# ---------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------
# Repair before routing keeps more in hand: after global routing, the
# legal placement and the new routes took 50 ps from a repair that had
# reached +15 ps.
set setup_margin 20.0

# The routed repair ran out of its six rounds 9 ps short of the hold
# margin on the completion-bus inputs.
set eco_rounds 10

# The completion-bus inputs' port buffers stay in the completion stage's
# region beside their pins. Legalised outside it, one stood 18 um from
# its pin, and its slow edge made the hold buffer behind it take 122 ps
# at the slow corner. Without port buffers, the lane's inputs asked the
# top for 49 to 65 ps of hold at the fast corner, and the top's hold
# buffers overflowed its west bus column.
set region_ports {cpl_in[*] completion_stage}

# The completion-bus inputs then asked the top for 36 to 62 ps of hold
# at the fast corner (mean 54 ps, against 42 ps in the 1.06 GHz lane),
# and the top's hold buffers for them overran the 3.24 um bus column
# beside the 30 um of pins, and missed hold by 19.5 ps after routing.
# The lane repairs their hold with the data 30 ps earlier than the
# constraints' earliest, inside the 363 ps that the hop leaves the
# lane's input side. Repairing from the clock pin's edge instead asked
# for a whole insertion delay of hold buffers, and the repair left
# misses of up to 189 ps.
set early_inputs {core_clk 30.0 {cpl_in[*]}}

# ---------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------
# Spare gates for metal-only ECOs. Each group is placed at the centroid
# of the registers that its patterns match, and its flops take their
# clock. The mix follows the counts of the routed lane netlist, where
# AO32, AO21, OAI22 and the two-input gates carry most of the logic and
# XOR2 and XNOR2 the CRC trees. The tree stage removes every BUF and INV
# whose output is unloaded, so neither is a spare. A NAND2 or NOR2 with
# its inputs joined serves as an inverter, and an AND2 or OR2 as a
# buffer.
set spare_mix {
    NAND2x1_ASAP7_75t_R   6
    NOR2x1_ASAP7_75t_R    6
    AND2x2_ASAP7_75t_R    4
    OR2x2_ASAP7_75t_R     3
    AO21x1_ASAP7_75t_R    3
    AO22x1_ASAP7_75t_R    3
    AO32x1_ASAP7_75t_R    4
    OAI22x1_ASAP7_75t_R   2
    AO221x1_ASAP7_75t_R   2
    XOR2x2_ASAP7_75t_R    3
    XNOR2x2_ASAP7_75t_R   2
    DFFHQNx1_ASAP7_75t_R  2
}
set spare_groups [list \
    ingress     {u_ingress.* u_crc_new.*}      $spare_mix \
    old_data    {u_old_rx.* u_crc_old.*}       $spare_mix \
    egress      {u_egress.* u_combine*}        $spare_mix \
    control     {u_runs.* u_remap.* u_bist.*}  $spare_mix \
    completion  {u_cpl_stage.*}                $spare_mix \
]
# A tie drives at most spare_tie_loads inputs, so that each tie net
# stays within a few cells of its loads.
set spare_tie       TIELOx1_ASAP7_75t_R
set spare_tie_loads 24

# ---------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------
# The top joins the lane's chains in series, from each scan output to
# the next scan input, on the half period from the lockup latch's
# falling edge. Beside the chain's last flop, chain 0's latch stood
# 43 um from its pin, and the hop missed by 17 ps at the top's routed
# stage at 869 ps. Beside its pin, the latch's long wire moves to the
# flop-to-latch path, which has the whole period.
set lockup_at_pin 1

# ---------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------
# Each SRAM's clock buffer stands over the nearest pair of M5 supply
# straps. Beside its tree buffer, midway between two straps, one drew
# 2.69 mV on its VSS rail node at the merged phase's power, 0.43%
# against the lane's 0.4% share, where the rest of the lane stayed under
# 2.29 mV; two rows away from the tree buffer, another still drew
# 2.59 mV (0.41%).
set macro_buffer_at_strap 1

# The clock port drives one buffer at its pin. With the tree's root,
# the second root and four SRAM buffers on it, the port net ran about
# 62 um north to 13.5 fF of buffer pins through 1.3 to 1.5 kohm. The
# views lump all of its 24.6 fF on the clock pin, so under the same
# driver the hand-off read-back found the lane's registers clocked 7 to
# 11 ps later in the views than in the netlist, and the top's views,
# which are timed on the lane's, 5 ps later at its held scan outputs.
# With the buffer the pin carries 2.5 fF.
set clock_input_buffer BUFx16f_ASAP7_75t_L
