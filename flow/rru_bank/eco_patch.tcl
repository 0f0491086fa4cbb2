# Functional patch of a routed database from a resynthesized netlist
namespace eval eco {
    variable functions {}
    variable mask 0
    variable values
    variable cut_values {}
    variable compat_keys {}
    variable created {}
    variable serial 0
}

proc eco::stem {master} {
    regsub {_ASAP7_75t_(L|R|SL)$} $master {}
}

proc eco::plain {name} {
    string map {\\ ""} $name
}

# Cell functions
# Every Vt has the same functions, so the RVT views at SS serve all of them.
# Each output becomes a procedure over the cell's inputs in alphabetical order.
proc eco::read_functions {platform} {
    variable functions
    foreach group {AO INVBUF OA SIMPLE} {
        set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib*]] 0]
        set text [exec zcat -f $lib | grep -E {^\s*(cell|pin|direction|function) }]
        set cell ""
        foreach line [split $text \n] {
            if {[regexp {^\s*cell \((\S+)\)} $line -> name]} {
                set cell [stem $name]
                dict set functions $cell {}
                set inputs {}
            } elseif {[regexp {^\s*pin \((\S+)\)} $line -> pin]} {
            } elseif {[regexp {direction : input} $line]} {
                dict set functions $cell inputs [lsort [concat [expr {[dict exists $functions $cell inputs] ? [dict get $functions $cell inputs] : {}}] $pin]]
            } elseif {[regexp {^\s*function : "(.*)";} $line -> function]} {
                dict set functions $cell outputs $pin $function
            }
        }
    }
    dict for {cell entry} $functions {
        if {![dict exists $entry outputs]} {
            continue
        }
        set inputs [expr {[dict exists $entry inputs] ? [dict get $entry inputs] : {}}]
        dict for {pin function} [dict get $entry outputs] {
            set body [string map {! ~ * & + |} $function]
            foreach input [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} $inputs] {
                regsub -all "\\m$input\\M" $body "\$$input" body
            }
            proc ::eco::f_${cell}_$pin $inputs "expr {($body) & \$::eco::mask}"
        }
    }
}

proc eco::sequential {stem} {
    expr {[string match DFF* $stem] || [string match SDF* $stem] || [string match ICG* $stem]
          || [string match DLL* $stem] || [string match fakeregfile* $stem]}
}

# Cut values
# Each cut point (port, register state, macro output) gets the same random
# patterns in both netlists. Patterns come in blocks of 64, and in each block
# every bus takes its own bias, so that wide AND and OR trees see both values.
# Each salt gives a set of 64 blocks, so that a set that found a difference
# can join the working patterns.
proc eco::setup_patterns {salts} {
    variable mask
    variable cut_values {}
    variable block_salts {}
    foreach salt $salts {
        for {set block 0} {$block < 64} {incr block} {
            lappend block_salts [list $salt $block]
        }
    }
    set mask [expr {(1 << (64 * [llength $block_salts])) - 1}]
}

proc eco::random_word {depth kind} {
    set word [expr {(entier(rand() * 4294967296) << 32) | entier(rand() * 4294967296)}]
    for {set i 1} {$i < $depth} {incr i} {
        set next [expr {(entier(rand() * 4294967296) << 32) | entier(rand() * 4294967296)}]
        set word [expr {$kind eq "and" ? $word & $next : $word | $next}]
    }
    return $word
}

proc eco::cut_value {key} {
    variable cut_values
    variable compat_keys
    variable compat_mode
    variable block_salts
    if {$compat_mode && [lsearch -exact $compat_keys $key] >= 0} {
        return 0
    }
    if {[dict exists $cut_values $key]} {
        return [dict get $cut_values $key]
    }
    if {$key in {port:scan_en}} {
        dict set cut_values $key 0
        return 0
    }
    regsub -all {\[\d+\]} $key {} group
    set value 0
    set position 0
    foreach entry $block_salts {
        lassign $entry salt block
        expr {srand([zlib crc32 "$salt$group/$block"])}
        set choice [expr {int(rand() * 8)}]
        expr {srand([zlib crc32 "$salt$key/$block"])}
        set word [switch $choice {
            0 - 1 - 2 {random_word 1 and}
            3 {random_word 2 and}
            4 {random_word 2 or}
            5 {random_word 5 and}
            6 {random_word 5 or}
            7 {random_word 8 or}
        }]
        set value [expr {$value | ($word << (64 * $position))}]
        incr position
    }
    dict set cut_values $key $value
    return $value
}

# A netlist as Tcl data: gates (inst pin master output inputs), cut points
# (net key), sinks (key net) and the loads of each net.
proc eco::model_clear {name} {
    upvar #0 ::eco::model_$name model
    array unset model
    set model(gates) {}
    set model(cuts) {}
    set model(sinks) {}
}

proc eco::model_gate {name inst master output_pin output_net inputs} {
    upvar #0 ::eco::model_$name model
    variable functions
    set stem [stem $master]
    if {[string match TIEHI* $stem]} {
        lappend model(cuts) $output_net const:1
        return
    }
    if {[string match TIELO* $stem]} {
        lappend model(cuts) $output_net const:0
        return
    }
    if {![dict exists $functions $stem outputs $output_pin]} {
        error "eco: no function for $master/$output_pin"
    }
    set nets {}
    foreach pin [dict get $functions $stem inputs] {
        lappend nets [expr {[dict exists $inputs $pin] ? [dict get $inputs $pin] : ""}]
    }
    lappend model(gates) [list $inst $output_pin $stem $output_net $nets $master]
    set model(driver,$output_net) [expr {[llength $model(gates)] - 1}]
    lappend model(outputs,$inst) $output_net
}

# The base model, read from the database. Flops count by their D pin with the
# enable low, and their QN is the inverse of the state.
proc eco::model_from_block {name block} {
    model_clear $name
    upvar #0 ::eco::model_$name model
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set port [plain [$bterm getName]]
        if {[$bterm getIoType] eq "INPUT"} {
            lappend model(cuts) [$net getName] port:$port
        } elseif {![string match scan_out* $port]} {
            lappend model(sinks) port:$port [$net getName]
            lappend model(loads,[$net getName]) [list "" $port]
            set model(sink_of,/$port) port:$port
        }
    }
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
            continue
        }
        set stem [stem $master]
        set inst_name [$inst getName]
        set inputs {}
        set outputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isSpecial] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [[$iterm getNet] getName]
            if {[$iterm isOutputSignal]} {
                dict set outputs $pin $net
            } elseif {[$iterm isInputSignal]} {
                dict set inputs $pin $net
                lappend model(loads,$net) [list $inst_name $pin]
            }
        }
        model_instance $name $inst_name $master $stem $inputs $outputs
    }
}

proc eco::model_instance {name inst_name master stem inputs outputs} {
    upvar #0 ::eco::model_$name model
    set key_name [plain $inst_name]
    if {[sequential $stem]} {
        if {[string match DFF* $stem] || [string match SDF* $stem]} {
            dict for {pin net} $outputs {
                lappend model(cuts) $net reg:$key_name
            }
            if {[dict exists $inputs D]} {
                lappend model(sinks) reg:$key_name [dict get $inputs D]
                set model(sink_of,$inst_name/D) reg:$key_name
            }
            set model(flop,$key_name) $master
        } else {
            dict for {pin net} $outputs {
                lappend model(cuts) $net pin:$key_name/$pin
            }
            dict for {pin net} $inputs {
                if {$pin ni {CLK clk rclk wclk}} {
                    lappend model(sinks) pin:$key_name/$pin $net
                    set model(sink_of,$inst_name/$pin) pin:$key_name/$pin
                }
            }
        }
        return
    }
    dict for {pin net} $outputs {
        model_gate $name $inst_name $master $pin $net $inputs
    }
}

# The resynthesized netlist, from Yosys's Verilog
proc eco::model_from_verilog {name file} {
    model_clear $name
    upvar #0 ::eco::model_$name model
    set stream [open $file]
    set text [read $stream]
    close $stream
    set inst ""
    foreach line [split $text \n] {
        if {[regexp {^  (input|output) (\[(\d+):(\d+)\] )?(\S+);} $line -> direction range high low port]} {
            set bits [expr {$range eq "" ? [list $port] : [lmap bit [lsort -integer [concat [eco_range $low $high]]] {string cat $port \[ $bit \]}]}]
            foreach bit $bits {
                if {$direction eq "input"} {
                    lappend model(cuts) $bit port:$bit
                } elseif {![string match scan_out* $bit]} {
                    lappend model(sinks) port:$bit $bit
                }
            }
        } elseif {[regexp {^  (\S+) (\\\S+ |\S+) \($} $line -> master inst_name]} {
            set inst [string trim [plain $inst_name]]
            set inputs {}
            set outputs {}
        } elseif {$inst ne "" && [regexp {^    \.(\w+)\((.*)\),?$} $line -> pin net]} {
            # a bus pin takes a concatenation, most significant bit first
            if {[regexp {^\{(.*)\}$} $net -> items]} {
                set items [split $items ,]
                set width [llength $items]
                set bits {}
                foreach item $items {
                    lappend bits "$pin\[[incr width -1]\]" [string trim [plain $item]]
                }
            } else {
                set bits [list $pin [string trim [plain $net]]]
            }
            foreach {bit net} $bits {
                if {$net in {1'b0 1'b1}} {
                    lappend model(cuts) $net const:[string index $net end]
                }
                if {$pin in {Y QN CON SN GCLK H L rdata_out}} {
                    dict set outputs $bit $net
                } else {
                    dict set inputs $bit $net
                }
            }
        } elseif {$inst ne "" && [string match "  );" $line]} {
            model_instance $name $inst $master [stem $master] $inputs $outputs
            set inst ""
        }
    }
}

proc eco_range {low high} {
    set bits {}
    for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
        lappend bits $bit
    }
    return $bits
}

# Simulation: every net of a model gets its pattern, gates in topological order
proc eco::simulate {name compat} {
    upvar #0 ::eco::model_$name model
    upvar #0 ::eco::value_$name value
    variable compat_mode $compat
    array unset value
    foreach {net key} $model(cuts) {
        if {$key eq "const:1"} {
            set value($net) $::eco::mask
        } elseif {$key eq "const:0"} {
            set value($net) 0
        } elseif {[string match reg:* $key]} {
            set value($net) [expr {~[cut_value $key] & $::eco::mask}]
        } else {
            set value($net) [cut_value $key]
        }
    }
    set gates $model(gates)
    foreach gate_index [topological_order $name] {
        lassign [lindex $gates $gate_index] inst pin stem output inputs
        set args {}
        foreach net $inputs {
            if {$net eq "" || ![info exists value($net)]} {
                lappend args 0
            } else {
                lappend args $value($net)
            }
        }
        set value($output) [::eco::f_${stem}_$pin {*}$args]
    }
}

proc eco::topological_order {name} {
    upvar #0 ::eco::model_$name model
    set order {}
    set state [dict create]
    set gates $model(gates)
    for {set start 0} {$start < [llength $gates]} {incr start} {
        if {[dict exists $state $start]} {
            continue
        }
        set stack [list [list $start 0]]
        dict set state $start 1
        while {[llength $stack]} {
            lassign [lindex $stack end] index position
            set inputs [lindex $gates $index 4]
            if {$position < [llength $inputs]} {
                lset stack end 1 [expr {$position + 1}]
                set net [lindex $inputs $position]
                if {[info exists model(driver,$net)]} {
                    set driver $model(driver,$net)
                    if {![dict exists $state $driver]} {
                        dict set state $driver 1
                        lappend stack [list $driver 0]
                    } elseif {[dict get $state $driver] == 1} {
                        error "eco: combinational loop through [lindex $gates $driver 0]"
                    }
                }
            } else {
                dict set state $index 2
                lappend order $index
                set stack [lrange $stack 0 end-1]
            }
        }
    }
    return $order
}

# Signatures of both models, in full and with the change switched off
proc eco::signatures {name} {
    upvar #0 ::eco::model_$name model
    upvar #0 ::eco::full_$name full
    upvar #0 ::eco::compat_$name compat
    array unset full
    array unset compat
    simulate $name 1
    array set compat [array get ::eco::value_$name]
    simulate $name 0
    array set full [array get ::eco::value_$name]
}

proc eco::index {name} {
    upvar #0 ::eco::full_$name full
    upvar #0 ::eco::by_full_$name by_full
    array unset by_full
    foreach net [array names full] {
        lappend by_full($full($net)) $net
    }
}

proc eco::mismatches {} {
    upvar #0 ::eco::model_base base
    upvar #0 ::eco::model_new new
    array set base_sinks $base(sinks)
    set result {}
    foreach {key net} $new(sinks) {
        if {[info exists base_sinks($key)] && $::eco::full_base($base_sinks($key)) != $::eco::full_new($net)} {
            lappend result $key
        }
    }
    return $result
}

proc eco::distance {keys} {
    upvar #0 ::eco::model_base base
    upvar #0 ::eco::model_new new
    array set base_sinks $base(sinks)
    array set new_sinks $new(sinks)
    set total 0
    foreach key $keys {
        if {[info exists base_sinks($key)]} {
            set difference [expr {$::eco::full_base($base_sinks($key)) ^ $::eco::full_new($new_sinks($key))}]
            incr total [regexp -all 1 [format %llb $difference]]
        }
    }
    return $total
}

# Edits, each recorded so that a trial can be undone
proc eco::record {action} {
    variable journal
    lappend journal $action
}

proc eco::new_name {prefix} {
    variable serial
    set block [ord::get_db_block]
    while {[$block findInst ${prefix}_[incr serial]] ne "NULL" || [$block findNet ${prefix}_net_$serial] ne "NULL"} {}
    return ${prefix}_$serial
}

proc eco::create_gate {master_name inputs output_pin} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set name [new_name eco]
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    record [list inst $name]
    record [list net ${name}_net]
    set x 0
    set y 0
    set count 0
    dict for {pin net_name} $inputs {
        set input_net [$block findNet $net_name]
        [$inst findITerm $pin] connect $input_net
        foreach iterm [$input_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set box [[$iterm getInst] getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2}]
                incr count
            }
        }
    }
    [$inst findITerm $output_pin] connect $net
    if {$count} {
        $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    } else {
        set box [$block getCoreArea]
        $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    $inst setPlacementStatus PLACED
    return ${name}_net
}

proc eco::move_load {load net_name} {
    set block [ord::get_db_block]
    lassign $load inst_name pin
    if {$inst_name eq ""} {
        set term [$block findBTerm $pin]
    } else {
        set term [[$block findInst $inst_name] findITerm $pin]
    }
    set old [$term getNet]
    record [list move $load [expr {$old eq "NULL" ? "" : [$old getName]}]]
    $term disconnect
    $term connect [$block findNet $net_name]
}

proc eco::undo {} {
    variable journal
    set block [ord::get_db_block]
    foreach action [lreverse $journal] {
        lassign $action kind object old
        switch $kind {
            move {
                lassign $object inst_name pin
                set term [expr {$inst_name eq "" ? [$block findBTerm $pin] : [[$block findInst $inst_name] findITerm $pin]}]
                $term disconnect
                if {$old ne ""} {
                    $term connect [$block findNet $old]
                }
            }
            inst {
                odb::dbInst_destroy [$block findInst $object]
            }
            net {
                odb::dbNet_destroy [$block findNet $object]
            }
        }
    }
    set journal {}
}

# gates that build would add, without adding them
proc eco::build_cost {net excluded {memo_name memo}} {
    upvar 1 $memo_name memo
    upvar #0 ::eco::model_new new
    if {[info exists memo($net)]} {
        return 0
    }
    set memo($net) 1
    set rare [expr {($::eco::full_new($net) == 0 || $::eco::full_new($net) == $::eco::mask) && [info exists new(driver,$net)]}]
    foreach value [list $::eco::full_new($net) [expr {~$::eco::full_new($net) & $::eco::mask}]] cost {0 1} {
        if {!$rare && [info exists ::eco::by_full_base($value)]} {
            foreach candidate $::eco::by_full_base($value) {
                if {![dict exists $excluded $candidate]} {
                    return $cost
                }
            }
        }
    }
    if {![info exists new(driver,$net)]} {
        return 1000
    }
    set cost 1
    foreach input [lindex $new(gates) $new(driver,$net) 4] {
        incr cost [build_cost $input $excluded memo]
    }
    return $cost
}

# A base net with the function of a net of the new netlist: an equal net if
# there is one outside the excluded set, else its inverse through an inverter,
# else a copy of the new netlist's gate on nets built the same way.
proc eco::build {net excluded {memo_name memo}} {
    upvar 1 $memo_name memo
    upvar #0 ::eco::model_new new
    if {[info exists memo($net)]} {
        return $memo($net)
    }
    set value $::eco::full_new($net)
    # A net that the patterns never or always set may be a rare function, so
    # only a constant of the new netlist takes a constant of the base.
    set rare [expr {($value == 0 || $value == $::eco::mask) && [info exists new(driver,$net)]}]
    if {!$rare && [info exists ::eco::by_full_base($value)]} {
        foreach candidate $::eco::by_full_base($value) {
            if {![dict exists $excluded $candidate]} {
                return [set memo($net) $candidate]
            }
        }
    }
    set inverse [expr {~$value & $::eco::mask}]
    if {!$rare && [info exists ::eco::by_full_base($inverse)]} {
        foreach candidate $::eco::by_full_base($inverse) {
            if {![dict exists $excluded $candidate]} {
                set built [create_gate INVx1_ASAP7_75t_R [list A $candidate] Y]
                set ::eco::full_base($built) $value
                lappend ::eco::by_full_base($value) $built
                return [set memo($net) $built]
            }
        }
    }
    if {![info exists new(driver,$net)]} {
        error "eco: $net has no driver in the new netlist and no equal in the database"
    }
    lassign [lindex $new(gates) $new(driver,$net)] inst pin stem output inputs master
    set connections {}
    foreach input_pin [dict get $::eco::functions $stem inputs] input $inputs {
        dict set connections $input_pin [build $input $excluded memo]
    }
    set built [create_gate $master $connections $pin]
    set ::eco::full_base($built) $value
    lappend ::eco::by_full_base($value) $built
    return [set memo($net) $built]
}

# nets and sinks that a load reaches forward through gates
proc eco::reach {load nets_name sinks_name} {
    upvar #0 ::eco::model_base base
    upvar 1 $nets_name nets $sinks_name sinks
    set queue [list $load]
    for {set position 0} {$position < [llength $queue]} {incr position} {
        lassign [lindex $queue $position] inst pin
        if {[info exists base(sink_of,$inst/$pin)]} {
            dict set sinks $base(sink_of,$inst/$pin) 1
            continue
        }
        if {![info exists base(outputs,$inst)]} {
            continue
        }
        foreach net $base(outputs,$inst) {
            if {[dict exists $nets $net]} {
                continue
            }
            dict set nets $net 1
            if {[info exists base(loads,$net)]} {
                lappend queue {*}$base(loads,$net)
            }
        }
    }
}

# nets in the fan-in of the given sinks, each with its depth from the cut points
proc eco::cone {keys} {
    upvar #0 ::eco::model_base base
    array set base_sinks $base(sinks)
    set nets {}
    set queue {}
    foreach key $keys {
        if {[info exists base_sinks($key)]} {
            lappend queue $base_sinks($key)
        }
    }
    for {set position 0} {$position < [llength $queue]} {incr position} {
        set net [lindex $queue $position]
        if {[dict exists $nets $net]} {
            continue
        }
        dict set nets $net 1
        if {[info exists base(driver,$net)]} {
            lappend queue {*}[lindex $base(gates) $base(driver,$net) 4]
        }
    }
    return [dict keys $nets]
}

proc eco::levels {} {
    upvar #0 ::eco::model_base base
    array unset ::eco::level
    foreach {net key} $base(cuts) {
        set ::eco::level($net) 0
    }
    foreach index [topological_order base] {
        lassign [lindex $base(gates) $index] inst pin stem output inputs
        set level 0
        foreach input $inputs {
            if {[info exists ::eco::level($input)]} {
                set level [expr {max($level, $::eco::level($input))}]
            }
        }
        set ::eco::level($output) [expr {$level + 1}]
    }
}

# The distance at the failing sinks if the moved loads saw the new value,
# evaluated over the forward cone alone
proc eco::predict {net value moved cone order failing_set} {
    upvar #0 ::eco::model_base base
    set moved_pins [dict create]
    foreach load $moved {
        dict set moved_pins [join $load /] 1
    }
    array set local {}
    set gates {}
    foreach cone_net [dict keys $cone] {
        if {[info exists base(driver,$cone_net)]} {
            set index $base(driver,$cone_net)
            lappend gates [list [dict get $order $index] $index]
        }
    }
    foreach item [lsort -integer -index 0 $gates] {
        set index [lindex $item 1]
        lassign [lindex $base(gates) $index] inst pin stem output inputs
        set args {}
        foreach input_pin [dict get $::eco::functions $stem inputs] input $inputs {
            if {$input eq $net && [dict exists $moved_pins $inst/$input_pin]} {
                lappend args $value
            } elseif {[info exists local($input)]} {
                lappend args $local($input)
            } elseif {$input ne "" && [info exists ::eco::full_base($input)]} {
                lappend args $::eco::full_base($input)
            } else {
                lappend args 0
            }
        }
        set local($output) [::eco::f_${stem}_$pin {*}$args]
    }
    array set new_sinks $::eco::model_new(sinks)
    array set base_sinks $base(sinks)
    set change 0
    set reached {}
    foreach key [dict keys $failing_set] {
        set sink_net $base_sinks($key)
        set pin_moved 0
        foreach load [expr {[info exists base(loads,$sink_net)] ? $base(loads,$sink_net) : {}}] {
            if {[dict exists $moved_pins [join $load /]] && [info exists base(sink_of,[join $load /])] && $base(sink_of,[join $load /]) eq $key} {
                set pin_moved 1
            }
        }
        if {$pin_moved} {
            set after $value
        } elseif {[info exists local($sink_net)]} {
            set after $local($sink_net)
        } else {
            continue
        }
        set target $::eco::full_new($new_sinks($key))
        set old [regexp -all 1 [format %llb [expr {$::eco::full_base($sink_net) ^ $target}]]]
        set new [regexp -all 1 [format %llb [expr {$after ^ $target}]]]
        incr change [expr {$new - $old}]
    }
    return $change
}

# Rectification: move the loads of a base net onto a built net of the new
# netlist that has the same function while the change is switched off, one
# point at a time from the inputs, as long as each move lowers the distance
# to the new netlist at the failing sinks and breaks no passing sink.
proc eco::rectify {block} {
    variable journal
    set accepted {}
    set rejected {}
    while 1 {
        model_from_block base $block
        signatures base
        index base
        set failing [mismatches]
        if {![llength $failing]} {
            break
        }
        set before [distance $failing]
        puts "eco patch: [llength $failing] sinks differ, distance $before, [clock format [clock seconds] -format %T]"
        flush stdout
        levels
        set order {}
        set position 0
        foreach index [topological_order base] {
            dict set order $index [incr position]
        }
        array unset by_compat_new
        foreach net [array names ::eco::compat_new] {
            lappend by_compat_new($::eco::compat_new($net)) $net
        }
        set candidates {}
        foreach net [cone $failing] {
            if {![info exists ::eco::compat_base($net)] || ![info exists ::eco::level($net)]} {
                continue
            }
            set value $::eco::compat_base($net)
            if {$value == 0 || $value == $::eco::mask || ![info exists by_compat_new($value)] || [dict exists $rejected $net]} {
                continue
            }
            set pairs [lmap other $by_compat_new($value) {expr {$::eco::full_new($other) != $::eco::full_base($net) ? $other : [continue]}}]
            if {[llength $pairs]} {
                lappend candidates [list $::eco::level($net) $net $pairs]
            }
        }
        puts "eco patch: [llength $candidates] candidates, [clock format [clock seconds] -format %T]"
        flush stdout
        set done 0
        set failing_set [dict create {*}[concat {*}[lmap key $failing {list $key 1}]]]

        # A round takes every improving point whose forward cone and sinks
        # overlap no other point of the round, so that their gains add up.
        set scored {}
        foreach candidate $candidates {
            lassign $candidate level net pairs
            set moved {}
            set excluded {}
            set reached {}
            foreach load $::eco::model_base(loads,$net) {
                set nets {}
                set sinks {}
                reach $load nets sinks
                if {![llength [dict keys $sinks]] || [llength [lmap key [dict keys $sinks] {expr {[dict exists $failing_set $key] ? [continue] : $key}}]]} {
                    continue
                }
                lappend moved $load
                set excluded [dict merge $excluded $nets]
                set reached [dict merge $reached $sinks]
            }
            if {![llength $moved]} {
                dict set rejected $net 1
                continue
            }
            set best ""
            set best_ratio 0
            foreach pair $pairs {
                set change [predict $net $::eco::full_new($pair) $moved $excluded $order $failing_set]
                if {$change >= 0} {
                    continue
                }
                array unset cost_memo
                set cost [build_cost $pair $excluded cost_memo]
                set ratio [expr {-double($change) / max($cost, 0.5)}]
                if {$ratio > $best_ratio} {
                    set best $pair
                    set best_ratio $ratio
                }
            }
            if {$best eq ""} {
                continue
            }
            lappend scored [list $best_ratio $net $best $moved $excluded $reached]
        }

        # A round takes the points of the best gain per gate, down to a quarter
        # of the best, as long as their forward cones and sinks do not overlap,
        # so that their gains add up.
        set batch {}
        set used_nets {}
        set used_sinks {}
        set scored [lsort -real -decreasing -index 0 $scored]
        set floor [expr {[llength $scored] ? [lindex $scored 0 0] / 4.0 : 0}]
        foreach item $scored {
            lassign $item ratio net best moved excluded reached
            if {$ratio < $floor} {
                break
            }
            if {[dict exists $used_nets $net]
                || [llength [lmap key [dict keys $excluded] {expr {[dict exists $used_nets $key] ? $key : [continue]}}]]
                || [llength [lmap key [dict keys $reached] {expr {[dict exists $used_sinks $key] ? $key : [continue]}}]]} {
                continue
            }
            lappend batch [list $net $best $moved]
            set used_nets [dict merge $used_nets $excluded [dict create $net 1]]
            set used_sinks [dict merge $used_sinks $reached]
        }
        if {![llength $batch]} {
            break
        }

        foreach attempt [list $batch [lrange $batch 0 0]] {
            set journal {}
            array unset memo
            set gates_before 0
            set applied {}
            foreach item $attempt {
                lassign $item net best moved
                set built [build $best $used_nets memo]
                foreach load $moved {
                    move_load $load $built
                }
                set gates [llength [lsearch -all -index 0 $journal inst]]
                lappend applied [list $net $best [llength $moved] [expr {$gates - $gates_before}]]
                set gates_before $gates
            }
            model_from_block base $block
            signatures base
            set now [mismatches]
            set broken [lmap key $now {expr {[lsearch -exact $failing $key] < 0 ? $key : [continue]}}]
            if {![llength $broken] && [distance $now] < $before} {
                foreach entry $applied {
                    lassign $entry net best count gates
                    puts "eco patch: $count loads of $net onto $best, $gates gates"
                    lappend accepted $entry
                }
                puts "eco patch: [llength $applied] points this round, [llength $now] sinks left"
                flush stdout
                set journal {}
                set done 1
                break
            }
            puts "eco patch: a round of [llength $attempt] points rejected: [llength $broken] broken, distance [distance $now]"
            flush stdout
            undo
            model_from_block base $block
            signatures base
            index base
        }
        if {!$done} {
            dict set rejected [lindex $batch 0 0] 1
            set done 1
        }
        if {!$done} {
            break
        }
    }
    return $accepted
}
