# Hand-off views of a routed level

set design $::env(DESIGN)
set view $::env(VIEW)
set output $::env(VIEW_FILE)
puts "views: $view of $design into $output.."
file mkdir [file dirname $output]

# Read the libraries and the routed database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LAYOUT_DB)
set_thread_count $::env(THREADS)

switch $view {
  lef {
    # Close every routing layer of the level but the pins
    write_abstract_lef -bloat_occupied_layers $output
  }
  netlist {
    # Leave fillers, taps and antenna cells out, since they have no function or timing
    set physical {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
        dict set physical [$master getName] 1
      }
    }
    write_verilog -remove_cells [dict keys $physical] $output
  }
  netlist_pg {
    write_verilog -include_pwr_gnd $output
  }
  spef {
    # Extract with the kit's only rule set, which is one corner
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $output
  }
  sdc {
    # Read the mode's constraints on the extracted wires, so that the port budgets' reference pin is chosen
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    write_sdc -digits 3 $output
  }
  liberty {
    # Time the level on its extracted wires and built tree, from constraints without drivers or derates
    # A driving cell on the clock port would be counted into every arc, and whoever reads the view derates
    # its delay arcs with their own variation.
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # Free the scan enable and test mode, so that the view serves the shift mode too
    unset_case_analysis [get_ports {scan_en test_mode}]
    write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $design $output.plain

    # Write the check arcs with the mode's derates
    # A reader's derates reach only delay arcs, so the setup and hold arcs, which hold the level's own data
    # and clock delays, take the mode's variation and aging from a second view written with them. The delay
    # arcs stay plain, as the timing model leaves derates out of them, for the reader to derate.
    set source [open $::env(DERATE_SDC)]
    set derates [lsearch -all -inline -regexp [split [read $source] \n] {^\s*set_timing_derate}]
    close $source
    if {![llength $derates]} {
      error "views: $::env(DERATE_SDC) sets no derates"
    }
    foreach line $derates {
      eval $line
    }
    write_timing_model -library_name $::env(LIBRARY_NAME) -cell_name $design $output.derated
    puts [exec python3 [file join [file dirname [info script]] .. scripts view_checks.py] \
      --plain $output.plain --derated $output.derated --out $output]
    file delete $output.plain $output.derated
  }
  default {
    error "views: no view named $view"
  }
}
puts "views: wrote $output"
