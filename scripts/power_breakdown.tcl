source flow/settings.tcl

set kit_libs $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set pll_views $::env(POWER_SOURCES)/views/pll

# libraries of one corner
switch -- $::env(POWER_CORNER) {
    slow {
        set corner slow_1p08V_125C
        set io_corner slow_1p08V_3p0V_125C
        set pll_view $pll_views/wewak_pll_slow.lib
    }
    typ {
        set corner typ_1p20V_25C
        set io_corner typ_1p2V_3p3V_25C
        set pll_view $pll_views/wewak_pll_typ.lib
    }
    default {
        puts "POWER ERROR: no corner named '$::env(POWER_CORNER)'"
        exit 1
    }
}
read_liberty $kit_libs/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
read_liberty $kit_libs/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach master $sram_masters {
    read_liberty $kit_libs/sg13g2_sram/lib/${master}_$corner.lib
}
read_liberty $pll_view
puts "POWER CORNER $corner"

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $pll_lef

# netlist and parasitics
read_verilog $::env(POWER_NETLIST)
link_design $design
read_sdc $sdc_func
read_spef $::env(POWER_SPEF)
puts "POWER PARASITICS extracted"

# activity of one window
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation
report_power -digits 6

# power of every leaf instance, in watts
set scene [sta::cmd_scene]
set table [open $::env(POWER_INSTANCES) w]
foreach inst [sta::network_leaf_instances] {
    puts $table [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[sta::instance_power $inst $scene]] \t]
}
close $table

# The SRAM clock and enable pins with the activity that the power above was computed with. An open
# pin is reported as such, because its port then has no clock in the simulation either.
foreach inst [get_cells -filter is_memory] {
    foreach pin [get_pins -of_objects $inst -filter "name =~ *_CLK || name =~ *_MEN || name =~ *_WEN || name =~ *_REN"] {
        set name [get_property $pin lib_pin_name]
        if {[string match *BIST* $name]} {
            continue
        }
        set net [$pin net]
        if {$net eq "NULL"} {
            puts "POWER SRAM_PIN [get_full_name $inst] $name open"
        } else {
            lassign [get_property $pin activity] density duty origin
            puts "POWER SRAM_PIN [get_full_name $inst] $name [get_full_name $net] $density $duty $origin"
        }
    }
}

# Connectivity for the grouping, written by one session only: every leaf instance with its kind,
# then its pins with direction, net, whether the pin clocks a register or macro, and whether
# Liberty marks it as a clock pin.
if {[info exists ::env(POWER_CONNECTIVITY)] && $::env(POWER_CONNECTIVITY) ne ""} {
    set pads [dict create]
    foreach db_inst [[ord::get_db_block] getInsts] {
        if {[[$db_inst getMaster] isPad]} {
            dict set pads [$db_inst getName] 1
        }
    }
    set handle [open $::env(POWER_CONNECTIVITY) w]
    foreach inst [sta::network_leaf_instances] {
        set name [get_full_name $inst]
        set cell [$inst liberty_cell]
        set kinds {}
        if {[dict exists $pads [string map {\\ {}} $name]]} {
            lappend kinds pad
        }
        if {$cell eq "NULL"} {
            lappend kinds unmodelled
        } else {
            foreach {property kind} {is_memory memory is_macro macro is_clock_gate clock_gate} {
                if {[get_property $inst $property]} {
                    lappend kinds $kind
                }
            }
            if {[$cell is_buffer]} {
                lappend kinds buffer
            }
            if {[$cell is_inverter]} {
                lappend kinds inverter
            }
        }
        puts $handle [join [list I $name [get_property $inst ref_name] [join $kinds ,]] \t]
        foreach pin [get_pins -of_objects $inst] {
            set net [$pin net]
            if {$net eq "NULL"} {
                set net_name -
            } else {
                set net_name [get_full_name $net]
            }
            puts $handle [join [list P [get_property $pin lib_pin_name] [get_property $pin direction] $net_name \
                [get_property $pin is_register_clock] [get_property $pin is_clock]] \t]
        }
    }
    close $handle
}
puts "POWER DONE"
