# core clock
# The grade's entry file sets clk_period before it reads this file.
create_clock -name clk -period $clk_period [get_ports clk]

# axi clock
set divider_output {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match *clkgen*divider_gate* [get_full_name $pin]]} { lappend divider_output $pin }
}
# The divider's gate passes every second clk pulse, so axi_clk rises at clk edges 1 and 5 and falls at edge 2.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $divider_output

# functional mode
# scan_en is low in functional operation, so every clock gate follows its enable and no scan path is timed.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] irkut_cms_common.sdc]

# core ports
set core_outside [at_mean_arrival clk]
set_port_budget pred_* $core_outside 400
set_port_budget {src_* cmd_*} $core_outside 450
set_port_budget {res_* aclk_phase} $core_outside 500
set_port_budget {scan_en scan_in* scan_out*} $core_outside 500

# axi ports
set axi_outside [at_mean_arrival axi_clk]
set_port_budget axi_* $axi_outside 1100


# rate tables and the AXI slave
# A configuration write is applied only in a core cycle that ends on an axi_clk
# edge (an assertion in the configuration registers checks it), so the tables
# load only at axi_clk edges. The slave's write registers change only at axi_clk
# edges and hold while a write waits, so the write into the tables has two core
# cycles, and so does a table entry's path into the read data register.
proc registers_matching {patterns} {
    set found {}
    foreach cell [all_registers -edge_triggered] {
        set name [get_full_name $cell]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $cell
                break
            }
        }
    }
    if {![llength $found]} {
        error "no register matches $patterns"
    }
    return $found
}

set slave_write [registers_matching {config_registers*slave*write_address* config_registers*slave*write_data* config_registers*slave*write_strobe*}]
set rate_tables [registers_matching rate*entry*]
set read_data [registers_matching config_registers*slave*axi_rdata*]
set table_gate {}
foreach pin [get_pins -hierarchical */GCLK] {
    if {[string match *rate*table_gate* [get_full_name $pin]]} { lappend table_gate [get_cells -of_objects $pin] }
}
# slave write registers into the tables, two core cycles
set_multicycle_path -setup -end 2 -from $slave_write -to [concat $rate_tables $table_gate]
# their hold stays at the launching axi_clk edge
set_multicycle_path -hold -end 1 -from $slave_write -to [concat $rate_tables $table_gate]
# table entries into the read data register, two core cycles
set_multicycle_path -setup -start 2 -from $rate_tables -to $read_data
# their hold stays at the edge that loads the table
set_multicycle_path -hold -start 1 -from $rate_tables -to $read_data
