# Willet-CDE flow settings

set design cde
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set out build/flow
if {[info exists ::env(FLOW_OUT)]} {
  set out $::env(FLOW_OUT)
}
set threads 8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}

# Libraries
# LVT comes first, so flops, ties and the clock tree are LVT.
set vts {LVT RVT SLVT}
proc corner_libs {corner} {
  global lib_dir vts
  set files {}
  foreach vt $vts {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}
set slow_libs [corner_libs SS]
set fast_libs [corner_libs FF]
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Macros
set sram_masters {fakeram_256x64 fakeram_32x46 fakeram7_128x64}
set sram_libs {}
set sram_lefs {}
foreach master $sram_masters {
  lappend sram_libs $lib_dir/$master.lib
  lappend sram_lefs $lef_dir/$master.lef
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag {L R SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin, and the xp and x1p cells are weak and hard to reach.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# Synthesis
set abc_delay_target 700

# Floorplan
set core_utilization 0.54
# The outline is frozen at the core that run F07 derived from synthesis at 54%
set core_size {161.190 107.460}
set core_aspect 1.5
set core_margin 1.08
set bank_channel 12.0
set macro_halo 1.08
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Power grid
set m5_pitch 5.4
set m6_pitch 5.4
set m7_pitch 10.8
set m8_pitch 10.8
set m8_offset 3.35
set m9_pitch 21.6
set m9_offset 2.4
set sram_m5_pitch 2.7
set dtap_m5_pitch 1.35
set dtap_strap_pitch 2.7

# Scan
set core_chains 14
set apb_chains 2
set scan_band 10.8
set first_stage {\.stage1[^[:alnum:]_]}

# Taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Placement
set place_density 0.65
set max_utilization 75
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_hor_layer M4
set pin_ver_layer M5

# Clock tree
# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5 at 19.
set clock_wire_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_sram_buffer BUFx8_ASAP7_75t_L
set clock_branch_buffer BUFx4_ASAP7_75t_L

# Balanced tree (flow/cts_balanced.tcl)
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_leaf_reach 80.0
set hold_margin 5
set setup_margin 2

# Routed ECO
# The whole-block reroute after the ECO moved setup by up to 6 ps in run F01, and routing
# only the touched nets moved it by 13.5 ps in run E01, so the ECO repairs to a wider margin.
set eco_setup_margin 12

# Global route
set layer_adjustments {M2 0.40 M3 0.30 M4 0.25 M5 0.25 M6 0.25 M7 0.25}

# Fill
# Fill goes in after routing, where decap cells can break spacing to the wires, so only
# plain fillers are used.
# Each Vt has its own implant, so every row gap needs a filler of its neighbours' Vt.
set fill_cells {}
foreach tag {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Read the design into OpenROAD
# The kit's SIMPLE libraries carry timing groups on output pins, which OpenSTA reports and skips.
# With both corners the slow one comes first, and the macros' typical view serves each.
proc read_views {{corners slow}} {
  global tech_lef cell_lefs sram_lefs slow_libs fast_libs sram_libs threads
  set_thread_count $threads
  suppress_message STA 1212
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    foreach lib [concat $slow_libs $sram_libs] {
      read_liberty [mended $lib]
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [concat [set ${corner}_libs] $sram_libs] {
      if {$corner eq "slow" && "fast" in $corners && ![string match *_SEQ_* $lib]} {
        set late [with_fast_arcs $lib late]
        if {$late ne $lib} {
          read_liberty -corner slow -max $late
          read_liberty -corner slow -min [with_fast_arcs $lib early]
          continue
        }
      }
      read_liberty -corner $corner [mended $lib]
    }
  }
}

# Give a slow library the arcs that only its fast twin has, in a run-time copy
# The kit's RVT FF SIMPLE library adds an unconditional non-unate arc to each XOR, XNOR and
# half adder, which the SS library lacks. A session of both corners builds its timing graph
# from the slow cells, so the fast corner would never time those arcs, while a session of
# the fast corner alone times them (up to 5.8 ps less hold and 10 ps less setup in run K02).
# The copies carry the arcs with delays that never win at the slow corner: zero on the
# late side and 1 ns on the early side. A zero-delay arc still drives its wire as a step,
# which lengthens the late wire delay behind these cells by up to 0.3 ps (run K03).
proc with_fast_arcs {lib side} {
  global out
  set twin [string map {_SS_ _FF_} $lib]
  set copy $out/lib/[string map {.lib.gz .lib} [file tail $lib]]
  set copy [file rootname $copy]_$side.lib
  if {[file exists $copy] && [file mtime $copy] >= [file mtime $lib] && [file mtime $copy] >= [file mtime $twin]} {
    return $copy
  }
  if {[file exists $copy.none] && [file mtime $copy.none] >= [file mtime $lib] && [file mtime $copy.none] >= [file mtime $twin]} {
    return $lib
  }
  set lines [split [liberty_text $lib] \n]
  set own [unconditional_arcs $lines]
  set extra {}
  dict for {key groups} [unconditional_arcs [split [liberty_text $twin] \n]] {
    foreach group $groups {
      if {![dict exists $own $key] || $group ni [dict get $own $key]} {
        dict lappend extra $key $group
      }
    }
  }
  file mkdir $out/lib
  if {[dict size $extra] == 0} {
    close [open $copy.none w]
    return $lib
  }

  # Insert the arcs ahead of each pin's first timing group
  set value [expr {$side eq "late" ? 0 : 1000}]
  set places [dict create]
  set cell ""
  set pin ""
  set index 0
  foreach line $lines {
    if {[regexp {^\s*cell \((.+)\) \{} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin \((\w+)\) \{} $line -> pin]} {
    } elseif {[regexp {^\s*timing \(\) \{} $line] && [dict exists $extra [list $cell $pin]] && ![dict exists $places [list $cell $pin]]} {
      dict set places [list $cell $pin] $index
    }
    incr index
  }
  if {[dict size $places] != [dict size $extra]} {
    error "[expr {[dict size $extra] - [dict size $places]}] pins of $lib have no timing group to join"
  }
  set added {}
  dict for {key at} $places {
    foreach group [dict get $extra $key] {
      lassign $group related sense type
      set block [list "      timing () \{" "        related_pin : \"$related\";" "        timing_sense : $sense;" "        timing_type : $type;"]
      foreach table {cell_rise cell_fall rise_transition fall_transition} {
        lappend block "        $table (scalar) \{" "          values (\"$value\");" "        \}"
      }
      lappend block "      \}"
      dict lappend added $at {*}$block
    }
  }
  set text {}
  set index 0
  foreach line $lines {
    if {[dict exists $added $index]} {
      lappend text {*}[dict get $added $index]
    }
    if {$index == 0 || [regexp {^\s*library \(} $line]} {
      regsub {library \(([^)]+)\)} $line "library (\\1_$side)" line
    }
    lappend text $line
    incr index
  }
  # Sessions running side by side may write the same copy
  set file [open $copy.[pid] w]
  puts -nonewline $file [join $text \n]
  close $file
  file rename -force $copy.[pid] $copy
  puts "Wrote $copy with [llength [concat {*}[dict values $extra]]] arcs of [file tail $twin]"
  return $copy
}

proc liberty_text {lib} {
  set file [open $lib rb]
  if {[string match *.gz $lib]} {
    zlib push gunzip $file
  }
  set text [read $file]
  close $file
  return $text
}

# List each cell pin's unconditional arcs: {cell pin} {{related sense type} ...}
proc unconditional_arcs {lines} {
  set found {}
  set cell ""
  set pin ""
  set count [llength $lines]
  for {set index 0} {$index < $count} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*cell \((.+)\) \{} $line -> cell]} {
      set pin ""
    } elseif {[regexp {^\s*pin \((\w+)\) \{} $line -> pin]} {
    } elseif {[regexp {^\s*timing \(\) \{} $line]} {
      set head [join [lrange $lines [expr {$index + 1}] [expr {$index + 4}]] \n]
      if {[regexp {^\s*related_pin : "(\w+)";\s*timing_sense : (\w+);\s*timing_type : (\w+);\s*(cell_|rise_|fall_)} $head -> related sense type]} {
        dict lappend found [list $cell $pin] [list $related $sense $type]
      }
    }
  }
  return $found
}

# Mend the clock gates' falling arc in a run-time copy of the flop libraries
# Its condition disables the default arc, so a gate that scan_en holds open would pass
# no rising edge and leave its registers unclocked in shift mode.
proc mended {lib} {
  global out
  if {![string match *_SEQ_* $lib]} {
    return $lib
  }
  set copy $out/lib/[file tail $lib]
  if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
    file mkdir $out/lib
    set file [open $lib]
    set text [read $file]
    close $file
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
      error "no clock gate arc to mend in $lib"
    }
    set file [open $copy.tmp w]
    puts -nonewline $file $text
    close $file
    file rename -force $copy.tmp $copy
  }
  return $copy
}

# Read a mode's SDC and fail on any message about it
proc read_constraints {mode} {
  global platform
  set sdc constraints/$mode.sdc
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $messages]} {
    error "$sdc does not read cleanly"
  }
  source $platform/setRC.tcl
}

# Stages after the clock tree read the SDC with the tree built and clocks propagated
# Routed stages read their parasitics ahead of the SDC, because its port budgets count from
# the register nearest the mean clock arrival, which is measured as the SDC is read.
proc load_stage {stage {corners slow} {clocks ideal} {spef ""}} {
  global out
  read_views $corners
  read_db $out/$stage.odb
  if {$spef ne ""} {
    foreach corner $corners {
      read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $spef
    }
  }
  if {$clocks eq "propagated"} {
    set ::clock_tree_built 1
  }
  read_constraints func
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  global out
  write_db $out/$stage.odb
  puts "Saved $out/$stage.odb"
}
