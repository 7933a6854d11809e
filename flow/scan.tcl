# =====================================================================
# scan.tcl
# Swap of every flip-flop for its scan twin
# =====================================================================

source flow/open.tcl

# Each DFFHQN becomes the SDFH of the same size and threshold. The new
# cell keeps the register's name, nets and group, takes scan_en on SE,
# and gets its SI when the chains are stitched after placement. Flops
# with an asynchronous reset have no twin and stay out of the chains, as
# do the instances that the settings name.
set enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

set registers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        lappend registers $inst
    }
}

foreach inst $registers {
    set master [[$inst getMaster] getName]
    set outside 0
    foreach pattern $scan_exclude {
        if {[string match $pattern [$inst getName]]} { set outside 1 }
    }
    if {$outside || ![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
        incr kept
        continue
    }
    set twin  [[ord::get_db] findMaster SDFHx${size}_$flavour]
    set name  [$inst getName]
    set group [$inst getGroup]
    set nets  {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFH, $kept other sequential cells kept"

save_stage
