# ============================================================================
# scan_swap.tcl : swaps registers for the kit's scan flops
# ============================================================================
# ASAP7's SDFH flops have only QN, as DFFHQN does, so a swap keeps every
# functional connection and the chains invert at each flop. Registers whose
# names match SCAN_EXCLUDE (the synchronizer stages) stay as they are.

proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc scan_excluded {inst} {
    foreach pattern $::env(SCAN_EXCLUDE) {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc scan_candidates {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [scan_excluded $inst]} {
            continue
        }
        if {[scan_twin [$master getName]] ne ""} {
            lappend found $inst
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
            error "register [$inst getName] ([$master getName]) has no scan twin"
        }
    }
    return $found
}

# Area that the swap will add, in um2.
proc scan_growth {block} {
    set db     [ord::get_db]
    set dbu    [$block getDbUnitsPerMicron]
    set growth 0
    foreach inst [scan_candidates $block] {
        set plain [$inst getMaster]
        set scan  [$db findMaster [scan_twin [$plain getName]]]
        set growth [expr {$growth + ([$scan getWidth] - [$plain getWidth]) * [$plain getHeight]}]
    }
    return [expr {double($growth) / $dbu / $dbu}]
}

proc swap_scan_flops {block scan_enable_port} {
    set db     [ord::get_db]
    set enable [$block findNet $scan_enable_port]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block $scan_enable_port]
        [$block findBTerm $scan_enable_port] connect $enable
    }

    set swapped 0
    foreach plain [scan_candidates $block] {
        set name   [$plain getName]
        set master [$db findMaster [scan_twin [[$plain getMaster] getName]]]
        set scan   [odb::dbInst_create $block $master "${name}__scan"]
        foreach pin {D CLK QN} {
            set net [[$plain findITerm $pin] getNet]
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        odb::dbInst_destroy $plain
        $scan rename $name
        incr swapped
    }
    return $swapped
}
