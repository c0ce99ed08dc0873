source [file dirname [info script]]/common.tcl

load_stage 5_pdn

# each flip-flop becomes its scan twin of the same size and threshold; SE goes to the scan enable
# and SI stays open until the chains are stitched after placement
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge size vt]} continue
    set twin [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        fail "[$inst getName] has no scan twin"
    }
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan rename $name
    incr swapped
}
global_connect
puts "swapped $swapped flip-flops"

# nothing else may hold state outside a chain
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
        fail "[$inst getName] ($master) has no scan twin"
    }
}
source_hook scan_swap

save_stage 6_scan_swap
