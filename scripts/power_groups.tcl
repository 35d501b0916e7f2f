suppress_message STA 1212
foreach lib $power_libs {
    read_liberty $lib
}
read_db $power_odb
read_spef $power_spef
read_sdc $power_sdc

# Activity by net
set file [open $power_activity]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name rate duty
    set activity($name) [list [expr {$rate * 1e9}] $duty]
}
close $file

set nets 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![info exists activity($name)]} {
        continue
    }
    incr nets
    foreach pin [get_pins -quiet -of_objects $net] {
        sta::set_power_pin_activity $pin {*}$activity($name)
    }
}
if {$nets == 0} {
    puts "Error: no net of the design in $power_activity"
    exit 1
}

sta::redirect_file_begin $power_out/report_power.txt
report_power -digits 4
sta::redirect_file_end

# Instances, annotated pins, pin capacitance by cell
set table [open $power_out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pins 0
set annotated 0
set left [open $power_out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
    if {[$inst liberty_cell] eq "NULL"} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
            continue
        }
        incr pins
        # A pin on the ideal clock tree reports the clock's activity, and a pin that never toggles reports unknown
        set origin [lindex [get_property $pin activity] 2]
        incr origins($origin)
        set net [string map {\\ {}} [get_full_name [$pin net]]]
        if {[info exists activity($net)]} {
            incr annotated
        } else {
            puts $left "[get_full_name $pin]\t$net"
        }
        set key $cell/[get_property $pin lib_pin_name]
        if {![info exists pin_cap($key)]} {
            set pin_cap($key) [get_property [$pin liberty_port] capacitance]
        }
    }
}
close $table
close $left

set caps [open $power_out/pin_caps.tsv w]
foreach key [lsort [array names pin_cap]] {
    puts $caps "[join [split $key /] \t]\t$pin_cap($key)"
}
close $caps
puts "ORIGINS [array get origins]"
puts "ANNOTATED $annotated $pins $nets"
puts "POWER DONE"
