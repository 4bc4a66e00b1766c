# Scan flop swap

source [file join [file dirname [info script]] common.tcl]
open_stage floorplan
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

# Find the enable net
set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL"} {
    error "scan_swap: the port scan_en has no net"
}

# Swap every DFFHQN for the SDFH of the same size and threshold
# SE goes to scan_en. SI takes the flop's own D until the chains are stitched,
# so that the flop loads the same value in either mode and no net gains a
# far load before placement.
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${size}_ASAP7_75t_$vt for [$inst getName]"
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan_inst findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan_inst findITerm SE] connect $scan_en_net
    [$scan_inst findITerm SI] connect [dict get $nets D]
    incr swapped
}
puts "scan_swap: $swapped flops swapped to SDFH"

# Stop at any register that has no scan twin
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set master_name [$master getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
        lappend left "[$inst getName] ($master_name)"
    }
}
if {[llength $left]} {
    error "scan_swap: [llength $left] registers without a scan twin, such as [lrange $left 0 4]"
}

check_constraints
save_stage scan_swap
