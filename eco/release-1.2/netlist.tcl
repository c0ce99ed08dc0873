source flow/common.tcl

read_libraries
read_db $::flow_dir/eco.odb
set block [ord::get_db_block]
foreach port [$block getBTerms] {
    if {[string match "$scan_out_port\\\[*" [$port getName]]} {
        odb::dbBTerm_destroy $port
    }
}
write_verilog -remove_cells [concat $tap_cell $fill_cells] $::env(ECO_NETLIST_OUT)
