# Scan insertion works on the database, because scan_replace can't serve ASAP7. Its only scan
# flop (SDFHx*) has QN alone, as the DFFHQNx* of synthesis, so the stored polarity is kept and
# every chain inverts at each stage. No scan flop has an asynchronous reset, so DFFASRHQN
# flops stay as they are.

namespace eval scan {}

proc scan::master {name} {
    foreach lib [[ord::get_db] getLibs] {
        set m [$lib findMaster $name]
        if {$m ne "NULL" && $m ne ""} { return $m }
    }
    return ""
}

proc scan::port_net {port} {
    set block [flow::block]
    set bt [$block findBTerm $port]
    if {$bt eq "NULL" || $bt eq ""} { flow::fail "no port $port" }
    set net [$bt getNet]
    if {$net eq "NULL" || $net eq ""} {
        set net [odb::dbNet_create $block $port]
        $bt connect $net
    }
    return $net
}

proc scan::swap {} {
    set block [flow::block]
    set se [scan::port_net scan_en]
    set swapped 0; set kept_async 0
    foreach inst [$block getInsts] {
        set mname [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $mname -> size vt]} {
            if {[string match DFF* $mname]} { incr kept_async }
            continue
        }
        set new [scan::master SDFHx${size}_ASAP7_75t_$vt]
        if {$new eq ""} { flow::fail "no SDFHx${size}_ASAP7_75t_$vt" }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            set it [$inst findITerm $pin]
            dict set nets $pin [$it getNet]
        }
        set dont [$inst isDoNotTouch]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $new $name]
        # A fenced flop stays in its fence.
        if {$group ne "NULL" && $group ne ""} { $group addInst $inst }
        dict for {pin net} $nets {
            if {$net ne "NULL" && $net ne ""} { [$inst findITerm $pin] connect $net }
        }
        [$inst findITerm SE] connect $se
        # SI reads the flop's own QN until stitching, so that no input is open and every
        # endpoint stays constrained.
        set qn [dict get $nets QN]
        if {$qn ne "NULL" && $qn ne ""} { [$inst findITerm SI] connect $qn }
        if {$dont} { $inst setDoNotTouch 1 }
        incr swapped
    }
    global_connect
    flow::log "scan swap: $swapped flops to SDFH; $kept_async other flops stay"
    set f [open $flow::dir/scan_swap.txt w]
    puts $f "swapped $swapped\nother_flops_kept $kept_async"
    close $f
}

# Clock port behind a clock pin
proc scan::domain {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL" || $net eq ""} { return "" }
        foreach bt [$net getBTerms] {
            if {[$bt getIoType] eq "INPUT"} { return [$bt getName] }
        }
        set drv ""
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} { set drv $it; break }
        }
        if {$drv eq ""} { return "" }
        set inst [$drv getInst]
        set next ""
        foreach pin {CLK A} {
            set i [$inst findITerm $pin]
            if {$i ne "NULL" && $i ne ""} { set next $i; break }
        }
        if {$next eq ""} { return "" }
        set net [$next getNet]
    }
    return ""
}

# Fan-in startpoints of a data pin
proc scan::cone {iterm {depth 4}} {
    set found {}
    set todo [list [list [$iterm getNet] 0]]
    set seen {}
    while {[llength $todo]} {
        lassign [lindex $todo 0] net level
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bt [$net getBTerms] {
            if {[$bt getIoType] eq "INPUT"} { lappend found $bt }
        }
        foreach it [$net getITerms] {
            if {![$it isOutputSignal]} continue
            set inst [$it getInst]
            set clk [$inst findITerm CLK]
            if {($clk ne "NULL" && $clk ne "") || [[$inst getMaster] isBlock]} { lappend found $it; continue }
            if {$level >= $depth} continue
            foreach in [$inst getITerms] {
                if {[$in isInputSignal]} { lappend todo [list [$in getNet] [expr {$level + 1}]] }
            }
        }
    }
    return $found
}

# Next stage of a synchronizer
proc scan::feeds_one_flop {inst {depth 2}} {
    set sinks {}
    set todo [list [list [[$inst findITerm QN] getNet] 0]]
    set seen {}
    while {[llength $todo]} {
        lassign [lindex $todo 0] net level
        set todo [lrange $todo 1 end]
        if {$net eq "NULL" || $net eq "" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} { return 0 }
        foreach it [$net getITerms] {
            if {[$it isOutputSignal]} continue
            set other [$it getInst]
            if {$other eq $inst} continue
            set pin [[$it getMTerm] getName]
            if {$pin eq "SI"} continue
            set m [$other getMaster]
            set clk [$other findITerm CLK]
            if {$clk ne "NULL" && $clk ne ""} {
                if {$pin ne "D"} { return 0 }
                dict set sinks $other 1
            } elseif {[$m isBlock] || $level >= $depth} {
                return 0
            } else {
                foreach out [$other getITerms] {
                    if {[$out isOutputSignal]} { lappend todo [list [$out getNet] [expr {$level + 1}]] }
                }
            }
        }
    }
    expr {[dict size $sinks] == 1}
}

# A synchronizer's first stage reads another clock domain or an asynchronous input, and its
# QN feeds only the next stage.
proc scan::first_stage {inst domain domains async} {
    if {![scan::feeds_one_flop $inst]} { return 0 }
    foreach src [scan::cone [$inst findITerm D]] {
        if {[string match *dbBTerm* $src]} {
            if {[$src getName] in $async} { return 1 }
            continue
        }
        set from [$src getInst]
        set clk [$from findITerm CLK]
        if {$clk eq "NULL" || $clk eq ""} continue
        set d [expr {[dict exists $domains $from] ? [dict get $domains $from] : [scan::domain $clk]}]
        if {$d ne "" && $d ne $domain} { return 1 }
    }
    return 0
}

# Chain ports per clock domain
proc scan::chain_ports {} {
    set p [flow::block_plan]
    set sc [dict get $p scan_chains]
    if {[string is integer -strict $sc]} {
        set ids {}
        for {set i 0} {$i < $sc} {incr i} { lappend ids $i }
        return [dict create clk $ids]
    }
    return $sc
}

# Serpentine order in 10 um bands
proc scan::order {insts} {
    set band [flow::um 10]
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set b [expr {$y / $band}]
        set k [expr {$b % 2 ? -$x : $x}]
        lappend keyed [list $b $k [$inst getName] $inst]
    }
    lmap e [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $e 3 }
}

proc scan::stitch {} {
    set block [flow::block]
    set bydomain {}
    set domains {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set d [scan::domain [$inst findITerm CLK]]
        if {$d eq ""} { flow::fail "scan flop [$inst getName]: no clock port found" }
        dict lappend bydomain $d $inst
        dict set domains $inst $d
    }
    set async [expr {[dict exists [flow::plan] async_inputs] ? [dict get [flow::plan] async_inputs] : {}}]
    set moved 0
    set ports [scan::chain_ports]
    set report {}
    dict for {domain flops} $bydomain {
        if {![dict exists $ports $domain]} { flow::fail "scan flops on clock $domain, which has no chain in flow/plan.json" }
        set ids [dict get $ports $domain]
        set flops [scan::order $flops]
        set n [llength $flops]
        set k [llength $ids]
        for {set c 0} {$c < $k} {incr c} {
            set lo [expr {$c * $n / $k}]
            set hi [expr {($c + 1) * $n / $k - 1}]
            set chain [lrange $flops $lo $hi]
            set id [lindex $ids $c]
            if {![llength $chain]} continue
            # A chain that ends on a synchronizer's first stage fails the crossing check, so
            # the last flop that is none goes to the end.
            if {[scan::first_stage [lindex $chain end] $domain $domains $async]} {
                set j [expr {[llength $chain] - 2}]
                while {$j >= 0 && [scan::first_stage [lindex $chain $j] $domain $domains $async]} { incr j -1 }
                if {$j < 0} { flow::fail "chain $id: every flop is a synchronizer's first stage" }
                set keep [lindex $chain $j]
                set chain [linsert [lreplace $chain $j $j] end $keep]
                incr moved
            }
            # First stage
            set in_net [scan::port_net "scan_in\[$id\]"]
            [[lindex $chain 0] findITerm SI] disconnect
            [[lindex $chain 0] findITerm SI] connect $in_net
            for {set i 1} {$i < [llength $chain]} {incr i} {
                set prev [[lindex $chain [expr {$i - 1}]] findITerm QN]
                set qn [$prev getNet]
                if {$qn eq "NULL" || $qn eq ""} {
                    set qn [odb::dbNet_create $block "scan_net_${id}_$i"]
                    $prev connect $qn
                }
                [[lindex $chain $i] findITerm SI] disconnect
                [[lindex $chain $i] findITerm SI] connect $qn
            }
            # Last stage, taken off the RTL's tie
            set last [[lindex $chain end] findITerm QN]
            set qn [$last getNet]
            if {$qn eq "NULL" || $qn eq ""} {
                set qn [odb::dbNet_create $block "scan_net_${id}_out"]
                $last connect $qn
            }
            set out [$block findBTerm "scan_out\[$id\]"]
            set old [$out getNet]
            if {$old ne "NULL" && $old ne ""} {
                $out disconnect
                scan::drop_tie $old
            }
            $out connect $qn
            set len 0
            for {set i 1} {$i < [llength $chain]} {incr i} {
                lassign [[lindex $chain [expr {$i - 1}]] getLocation] x0 y0
                lassign [[lindex $chain $i] getLocation] x1 y1
                incr len [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            lappend report [list $id $domain [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName] [format %.1f [flow::to_um $len]]]
        }
    }
    flow::log "$moved synchronizer first stages moved off chain ends"
    set f [open $flow::dir/scan_chains.txt w]
    puts $f "# chain domain length first last hop_um"
    foreach r $report { puts $f [join $r "\t"] }
    close $f
    foreach r $report { flow::log "chain $r" }
}

# Tie cell left without a load
proc scan::drop_tie {net} {
    set loads 0
    set drv ""
    foreach it [$net getITerms] {
        if {[$it isOutputSignal]} { set drv $it } else { incr loads }
    }
    if {$loads || [llength [$net getBTerms]]} return
    if {$drv ne ""} {
        set inst [$drv getInst]
        set others 0
        foreach it [$inst getITerms] {
            if {[$it isOutputSignal] && [$it getNet] ne "NULL" && [$it getNet] ne "" && [$it getNet] ne $net} { incr others }
        }
        if {!$others && [string match TIE* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
    }
    odb::dbNet_destroy $net
}
