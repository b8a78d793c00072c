# Power of each standard cell of one level in the load and idle windows, for the power study
#
# Writes one CSV row for each leaf instance and window: its unit and class, its
# internal, switching and leakage power, the part of its internal power that its
# clock pin draws (registers and latches), the wire share of the net that it
# drives, and whether its clock comes through a clock gate. scripts/power_study.py
# sums the rows into the study's tables.

set level $::env(POWER_LEVEL)
set scope $::env(POWER_SCOPE)
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
if {$::env(POWER_SPEF) eq ""} {
  puts "power-study: $level has no extracted parasitics"
  exit 1
}
read_spef $::env(POWER_SPEF)
puts "power-study: $level from [file tail $::env(POWER_DEF)] and [file tail $::env(POWER_SPEF)]"

set scene [sta::cmd_scene]
set block [ord::get_db_block]

# Unit of each named instance, from the first level of its hierarchical name
proc unit_of_name {level name} {
  if {[regexp {^scan_(bank_)?lockup} $name]} {
    return "scan lockup latches"
  }
  if {[regexp {^(u_[a-z_]+)} $name -> head]} {
    if {$level eq "rsp_bank" && $head eq "u_correlator"} {
      if {[string match {u_correlator.g_lane*} $name]} {
        return "correlator lanes"
      }
      return "correlator control"
    }
    set names {
      u_ingress ingress u_broadcast broadcast u_command "command unit" u_search search
      u_profile "profile control and writer" u_result_queue "result queue" u_registers registers
      u_ring_node "ring node" u_fold fold u_window_store "window store" u_slot_control "slot control"
    }
    if {[dict exists $names $head]} {
      return [dict get $names $head]
    }
    if {[string match {*reset*sync*} $head] || [string match {*_sync} $head]} {
      return "reset synchronizers"
    }
  }
  return ""
}

# Classify the cells
proc cell_kind {master} {
  if {[string match {sg13g2_fill*} $master] || [string match {sg13g2_decap*} $master]} { return fill }
  if {[string match {sg13g2_tie*} $master]} { return tie }
  if {[string match {sg13g2_antenna*} $master]} { return antenna }
  if {[string match {sg13g2_*lgcp*} $master]} { return gate }
  if {[string match {sg13g2_dll*} $master] || [string match {sg13g2_dlh*} $master]} { return latch }
  if {[string match {sg13g2_*df*} $master]} { return register }
  if {[string match {sg13g2_dlygate*} $master]} { return delay }
  if {[string match {sg13g2_buf*} $master]} { return buffer }
  if {[string match {sg13g2_inv*} $master]} { return inverter }
  if {[string match {sg13g2_*} $master]} { return logic }
  return macro
}

# The clock network: every net that carries a clock, traced from its driver
set clock_nets [dict create]
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [$net getName] 1
}
puts "power-study: $level [dict size $clock_nets] clock nets"

# Whether each clock net lies behind a gate: walk its drivers back through
# buffers and inverters until a gate or a port
array set gated_net {}
proc net_gated {net_name} {
  global gated_net block
  if {[info exists gated_net($net_name)]} {
    return $gated_net($net_name)
  }
  set gated_net($net_name) 0
  set net [$block findNet $net_name]
  set result 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set kind [cell_kind [[$inst getMaster] getName]]
      if {$kind eq "gate"} {
        set result 1
      } elseif {$kind in {buffer inverter delay}} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            set result [net_gated [[$input getNet] getName]]
          }
        }
      }
    }
  }
  set gated_net($net_name) $result
  return $result
}

# Liberty capacitance of each load pin, by cell and pin
array set pin_cap {}
proc load_cap {master port} {
  global pin_cap
  set key $master/$port
  if {![info exists pin_cap($key)]} {
    set value 0.0
    catch {set value [get_property [lindex [get_lib_pins */$key] 0] capacitance]}
    set pin_cap($key) $value
  }
  return $pin_cap($key)
}

# Describe each instance once: unit, kind, its output net and that net's loads
set records {}
set unnamed {}
array set unit {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set kind [cell_kind $master]
  if {$kind eq "fill"} { continue }
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set out_net [[$iterm getNet] getName]
    }
  }
  set clock_out [expr {$out_net ne "" && [dict exists $clock_nets $out_net]}]
  set u [unit_of_name $level $name]
  if {$kind in {buffer inverter delay gate} && $clock_out} {
    set u "clock network"
  }
  if {$u eq ""} {
    lappend unnamed $inst
  } else {
    set unit($name) $u
  }
  lappend records [list $inst $name $master $kind $out_net $clock_out]
}

# Give each unnamed cell the unit of the cells that it drives, or else of those that drive it
for {set pass 0} {$pass < 40 && [llength $unnamed] > 0} {incr pass} {
  set left {}
  foreach inst $unnamed {
    set votes [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
      set forward [$iterm isOutputSignal]
      if {!$forward && $pass < 20} { continue }
      foreach other [$net getITerms] {
        if {$forward && ![$other isInputSignal]} { continue }
        if {!$forward && ![$other isOutputSignal]} { continue }
        set other_name [[$other getInst] getName]
        if {[info exists unit($other_name)] && $unit($other_name) ne "clock network"} {
          dict incr votes $unit($other_name)
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
      continue
    }
    set best ""
    set most 0
    dict for {u count} $votes {
      if {$count > $most} {
        set best $u
        set most $count
      }
    }
    set unit([$inst getName]) $best
  }
  set unnamed $left
}
foreach inst $unnamed {
  set unit([$inst getName]) "unassigned"
}
puts "power-study: $level [llength $unnamed] cells left without a unit"

# Wire and pin capacitance of each driven net, and the pins that it loads by kind
array set net_info {}
proc net_caps {net_name} {
  global net_info block scene
  if {[info exists net_info($net_name)]} {
    return $net_info($net_name)
  }
  set sta_net [get_nets -quiet $net_name]
  set wire 0.0
  set pins 0.0
  if {$sta_net ne ""} {
    # The timer gives farads; the tables count in pF, as the Liberty pin loads do
    set wire [expr {1e12 * [sta::Net_wire_capacitance $sta_net $scene max]}]
    set pins [expr {1e12 * [sta::Net_pin_capacitance $sta_net $scene max]}]
  }
  set loads [dict create register 0.0 latch 0.0 gate 0.0 macro 0.0 tree 0.0 other 0.0]
  set net [$block findNet $net_name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set master [[[$iterm getInst] getMaster] getName]
      set kind [cell_kind $master]
      set cap [load_cap $master [[$iterm getMTerm] getName]]
      switch -- $kind {
        register { dict set loads register [expr {[dict get $loads register] + $cap}] }
        latch { dict set loads latch [expr {[dict get $loads latch] + $cap}] }
        gate { dict set loads gate [expr {[dict get $loads gate] + $cap}] }
        macro { dict set loads macro [expr {[dict get $loads macro] + $cap}] }
        buffer - inverter - delay { dict set loads tree [expr {[dict get $loads tree] + $cap}] }
        default { dict set loads other [expr {[dict get $loads other] + $cap}] }
      }
    }
  }
  set net_info($net_name) [list $wire $pins $loads]
  return $net_info($net_name)
}

# Pins of registers and latches other than the clock: held still in the second pass
set data_pins {}
foreach record $records {
  lassign $record inst name master kind
  if {$kind in {register latch}} {
    foreach iterm [$inst getITerms] {
      set port [[$iterm getMTerm] getName]
      if {$port in {CLK GATE GATE_N}} { continue }
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
      set pin [get_pins -quiet $name/$port]
      if {$pin ne ""} {
        lappend data_pins $pin
      }
    }
  }
}

proc pin_density {pin_name} {
  set density 0.0
  catch {set density [lindex [get_property [get_pins $pin_name] activity] 0]}
  return $density
}

set out [open $::env(POWER_OUT) w]
puts $out "window,name,master,kind,unit,internal_w,switching_w,leakage_w,clock_pin_w,wire_pf,pin_pf,load_register_pf,load_latch_pf,load_gate_pf,load_macro_pf,load_tree_pf,clock_net,gated,clock_density,q_density,out_net,clock_in_net"
foreach window {load idle} {
  read_vcd -scope $scope $::env(POWER_[string toupper $window]_VCD)
  # First pass: each cell's power as the window's activity gives it
  set first [dict create]
  foreach record $records {
    lassign $record inst name
    dict set first $name [sta::instance_power [get_cells $name] $scene]
  }
  # Second pass: the registers' and latches' data pins still, so that their internal power is the clock pin's
  foreach pin $data_pins {
    set_power_activity -pins $pin -activity 0 -duty 0.5
  }
  set clock_part [dict create]
  foreach record $records {
    lassign $record inst name master kind
    if {$kind in {register latch}} {
      dict set clock_part $name [lindex [sta::instance_power [get_cells $name] $scene] 0]
    }
  }
  # Restore the window's activity for the densities below
  read_vcd -scope $scope $::env(POWER_[string toupper $window]_VCD)
  foreach record $records {
    lassign $record inst name master kind out_net clock_out
    lassign [dict get $first $name] internal switching leakage
    set clock_pin 0.0
    set clock_density ""
    set q_density ""
    set gated ""
    set clock_in ""
    if {[dict exists $clock_part $name]} {
      set clock_pin [dict get $clock_part $name]
      foreach iterm [$inst getITerms] {
        set port [[$iterm getMTerm] getName]
        if {$port in {CLK GATE GATE_N} && [$iterm getNet] ne "NULL"} {
          set clock_in [[$iterm getNet] getName]
          set gated [net_gated $clock_in]
          set clock_density [pin_density $name/$port]
        }
      }
      set q_density [pin_density $name/Q]
    } elseif {$clock_out} {
      set gated [net_gated $out_net]
    }
    set wire 0.0
    set pins 0.0
    set loads [dict create register 0.0 latch 0.0 gate 0.0 macro 0.0 tree 0.0 other 0.0]
    if {$out_net ne ""} {
      lassign [net_caps $out_net] wire pins loads
    }
    puts $out [join [list $window $name $master $kind "\"$unit($name)\"" $internal $switching $leakage $clock_pin \
      $wire $pins [dict get $loads register] [dict get $loads latch] [dict get $loads gate] [dict get $loads macro] \
      [dict get $loads tree] $clock_out $gated $clock_density $q_density "\"$out_net\"" "\"$clock_in\""] ,]
  }
  puts "power-study: $level $window window written"
}
close $out

# Nets of the level with the most switched capacitance in the load window, for the wire tables
if {[info exists ::env(POWER_NETS_OUT)]} {
  read_vcd -scope $scope $::env(POWER_LOAD_VCD)
  set nets_out [open $::env(POWER_NETS_OUT) w]
  puts $nets_out "net,wire_pf,pin_pf,density_load,driver,macro_pins"
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { continue }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          set driver [$bterm getName]
        }
      }
    }
    if {$driver eq ""} { continue }
    lassign [net_caps [$net getName]] wire pins
    # List the macro pins on the net, so that the bank interface can be told apart
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[cell_kind [[[$iterm getInst] getMaster] getName]] eq "macro"} {
        lappend macro_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set density ""
    if {[string first / $driver] >= 0} {
      set density [pin_density $driver]
    } else {
      catch {set density [lindex [get_property [get_ports $driver] activity] 0]}
    }
    puts $nets_out [join [list "\"[$net getName]\"" $wire $pins $density "\"$driver\"" "\"[join $macro_pins { }]\""] ,]
  }
  close $nets_out
}
puts "power-study: $level done"
