# Scan flop swap

# Replace every DFFHQN by its SDFH twin, keeping the instance name, location and nets. SE goes to scan_en. SI takes the
# flop's own QN until the chains are stitched, which loads QN as a chain neighbour will.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    if {$scan_enable eq "NULL"} {
        error "scan_swap: no scan_en net"
    }
    set swapped 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$twin eq "NULL"} {
            error "scan_swap: no scan twin for [$master getName]"
        }
        set name [$inst getName]
        set status [$inst getPlacementStatus]
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set nets [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        foreach pin {D CLK QN} {
            if {![dict exists $nets $pin]} {
                error "scan_swap: $name has no net on $pin"
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach pin {D CLK QN VDD VSS} {
            if {[dict exists $nets $pin]} {
                [$flop findITerm $pin] connect [dict get $nets $pin]
            }
        }
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect [dict get $nets QN]
        if {$status ne "NONE"} {
            $flop setOrient $orient
            $flop setLocation $x $y
            $flop setPlacementStatus $status
        }
        incr swapped
    }
    if {$swapped == 0} {
        error "scan_swap: no DFFHQN flops found"
    }
    puts "scan_swap: $swapped flops swapped to SDFH"
    return $swapped
}
