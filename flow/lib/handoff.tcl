file mkdir $handoff_dir $handoff_dir/work
set view $handoff_dir/$design

# Files are written under a temporary name and then moved, as the stages do.
proc finish_file {path} {
  if {![file exists $path.part] || [file size $path.part] == 0} {
    error "handoff: [file tail $path] was not written"
  }
  file rename -force $path.part $path
}

# The database of the flow, with the SLVT cells that the repairs may have placed.
proc load_handoff_db {} {
  global handoff_db repair_vt_lef
  read_db $handoff_db
  if {[[ord::get_db] findLib [file rootname [file tail $repair_vt_lef]]] eq "NULL"} {
    read_lef -library $repair_vt_lef
  }
}

switch $handoff_step {

  layout {
    # ABSTRACT
    # Every layer that the block uses is obstructed whole, apart from the pins.
    read_db $handoff_db
    write_abstract_lef -bloat_occupied_layers $view.lef.part
    finish_file $view.lef

    # EXTRACTION
    # The kit has one set of extraction rules, so one extraction serves every corner, as in
    # the finish stage, and each corner gets its own copy under its name.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set tags [dict values $corners]
    set first ${view}_[lindex $tags 0].spef
    write_spef $first.part
    finish_file $first
    foreach tag [lrange $tags 1 end] {
      file copy -force $first ${view}_$tag.spef.part
      finish_file ${view}_$tag.spef
    }
  }

  constraints {
    # MODE
    # Each mode's SDC is handed off from a session of its own, since one session holds one
    # mode's case analysis: func as DESIGN.sdc (and the model SDC), shift as DESIGN_shift.sdc.
    if {![info exists handoff_mode]} {
      set handoff_mode func
    }
    switch $handoff_mode {
      func {
        set mode_sdc $flow_sdc
        set mode_view $view.sdc
        set scan_case 0
      }
      shift {
        set mode_sdc constraints/${design}_shift.sdc
        set mode_view ${view}_shift.sdc
        set scan_case 1
      }
      default {
        error "handoff: unknown mode $handoff_mode"
      }
    }

    # ROUTED BLOCK AT EVERY CORNER
    # The port budgets count from the register nearest the mean clock arrival at every corner,
    # so all corners are loaded with their parasitics, as in the flow's later stages.
    # A core period set ahead of this step (the 850 MHz revision) goes into the SDC's first line.
    # The shift SDC sets its own period, so it takes none.
    set period_lines {}
    if {[info exists ::core_period] && $handoff_mode eq "func"} {
      set period_lines [list "# Core clock period of this revision, in ps." "set ::core_period $::core_period"]
    }
    read_liberties
    load_handoff_db
    dict for {corner tag} $corners {
      read_spef -corner $corner ${view}_$tag.spef
    }
    set ::clock_tree_built 1
    read_sdc $mode_sdc

    foreach clock {core_clk reg_clk} {
      dict for {corner tag} $corners {
        puts [format "handoff: %s mean arrival %.1f ps at %s" $clock [mean_clock_arrival $clock $corner] $tag]
      }
    }

    # STAND-ALONE SDC
    # The mode's SDC is copied with the clocks propagated and the sign-off helper replaced by the
    # reference pins that it chose in this session. Each line that is changed must be found,
    # so that a change in the mode's SDC cannot slip through.
    set handle [open $mode_sdc]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle

    set output $period_lines
    set changed [dict create propagation 0 helper 0 budget 0]
    for {set index 0} {$index < [llength $lines]} {incr index} {
      set line [lindex $lines $index]
      if {[regexp {^if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{$} $line]} {
        set body [string trim [lindex $lines [incr index]]]
        if {$body ne {set_propagated_clock [all_clocks]} || [string trim [lindex $lines [incr index]]] ne "\}"} {
          error "handoff: the clock propagation in $mode_sdc has changed"
        }
        lappend output "# The block is routed, so its clocks are propagated." $body
        dict incr changed propagation
      } elseif {[regexp {^source\s+\S*sdc\.tcl$} $line]} {
        lappend output \
          "# Port budgets count from the clock pin of the register that lies nearest the mean" \
          "# arrival of its clock at every corner of the routed block."
        dict incr changed helper
      } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $line -> name clock]} {
        set words [set ::$name]
        set index_pin [lsearch -exact $words -reference_pin]
        if {$index_pin < 0} {
          error "handoff: $clock has no reference pin, its tree is not built"
        }
        set pin [get_full_name [lindex $words [expr {$index_pin + 1}]]]
        lappend output "set $name \[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
        puts "handoff: $clock budgets count from $pin"
        dict incr changed budget
      } else {
        lappend output $line
      }
    }
    dict for {kind count} $changed {
      if {$count == 0} {
        error "handoff: no $kind lines found in $mode_sdc"
      }
    }
    if {[lsearch -exact $output "set_case_analysis $scan_case \[get_ports scan_en\]"] < 0} {
      error "handoff: $mode_sdc does not hold scan_en at $scan_case"
    }
    set text [join $output "\n"]
    if {[regexp -line {^.*(at_mean_arrival|mean_clock_arrival|clock_arrival::|clock_tree_built|^\s*source\s|/opt/|\$::env).*$} $text found]} {
      error "handoff: the SDC still needs something outside it: $found"
    }

    set handle [open $mode_view.part w]
    puts $handle $text
    close $handle
    finish_file $mode_view

    # MODEL SDC
    # The models are written in func mode. write_timing_model adds the delay of an input's
    # driving cell to every arc from that input, the clock ports too, so the models are written
    # without driving cells.
    if {$handoff_mode eq "func"} {
      set model_lines [lsearch -all -inline -not -regexp $output {^\s*set_driving_cell\s}]
      if {[llength $model_lines] == [llength $output]} {
        error "handoff: no set_driving_cell line found in $mode_sdc"
      }
      set model_sdc $handoff_dir/work/${design}_model.sdc
      set handle [open $model_sdc.part w]
      puts $handle [join $model_lines "\n"]
      close $handle
      finish_file $model_sdc
    }
  }

  model {
    # ONE CORNER
    # A session with several corners gives the fast model the slow clock-to-output, so each
    # model is written with its own corner alone.
    set found {}
    dict for {corner tag} $corners {
      if {$tag eq $handoff_corner} {
        set found $corner
      }
    }
    if {$found eq ""} {
      error "handoff: corner $handoff_corner is not one of [dict values $corners]"
    }
    set corners [dict create $found $handoff_corner]
    read_liberties
    load_handoff_db
    read_spef ${view}_$handoff_corner.spef
    read_sdc $handoff_dir/work/${design}_model.sdc

    report_worst_slack -max
    report_worst_slack -min
    set model ${view}_$handoff_corner.lib
    write_timing_model -library_name ${design}_$handoff_corner -cell_name $design $model.part

    # SUPPLY PINS
    # The model lists VDD and VSS as plain inputs, while the LEF has them as supply pins and the
    # netlist leaves them out. They become pg_pins with a voltage map, as in the kit's libraries.
    set handle [open $model.part]
    set text [read $handle]
    close $handle
    if {![regexp -line {^(\s*)nom_voltage\s*:\s*([0-9.]+);$} $text line indent voltage]} {
      error "handoff: no nominal voltage in [file tail $model]"
    }
    set converted 0
    foreach {supply type} {VDD primary_power VSS primary_ground} {
      set pattern [string map [list NAME $supply] {(\n\s*)pin\("NAME"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
      incr converted [regsub $pattern $text "\\1pg_pin(\"$supply\") \{\\1  pg_type : $type;\\1  voltage_name : \"$supply\";\\1\}" text]
    }
    if {$converted != 2} {
      error "handoff: the supply pins of [file tail $model] were not found"
    }
    set voltages "$line\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0);"
    set text [string map [list $line $voltages] $text]
    set handle [open $model.part w]
    puts -nonewline $handle $text
    close $handle
    finish_file $model
  }

  default {
    error "handoff: unknown step $handoff_step"
  }
}
