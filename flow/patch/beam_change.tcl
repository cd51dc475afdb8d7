# Release 1.1 on release 1.0's masks: the beam change interrupt on spare cells

# Cells are never added, moved or resized here: the patch only changes pin
# connections, and the nets it touches are routed afterwards with every other
# wire held.
set reports $::env(PATCH_REPORTS)
file mkdir $reports [file dirname $::env(PATCH_OUTPUT)]
read_db $::env(PATCH_START)
set block [ord::get_db_block]

# Connections before the patch
proc ::net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set before [$net getName] [::net_pins $net]
  }
}

proc ::find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst == "NULL" } {
    utl::error FLW 990 "patch: no instance $name in the start database"
  }
  return $inst
}

proc ::pin_net { name pin } {
  set net [[::find_inst $name] findITerm $pin]
  if { $net == "NULL" || [$net getNet] == "NULL" } {
    utl::error FLW 991 "patch: $name/$pin is not connected"
  }
  return [[[::find_inst $name] findITerm $pin] getNet]
}

proc ::driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 992 "patch: net [$net getName] has no driver"
}

# A pin is moved onto a net, and new nets are named after the function they carry
proc ::hook { name pin net } {
  set iterm [[::find_inst $name] findITerm $pin]
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
}

proc ::new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

proc ::expect_master { name master } {
  set found [[[::find_inst $name] getMaster] getName]
  if { $found != $master } {
    utl::error FLW 993 "patch: $name is $found, not $master"
  }
}

# Nets that the patch reads
# Names are those of the archived database. Each is checked for the cell
# that drives it, so a different start stops here rather than at sign-off.
set restart_flop {u_core.u_frame.u_beam_select.restart$_DFF_PN0_}
set frame_enable_flop {u_core.u_host.u_register_file.g_setting\[0\].value\[3\]$_DFF_PN0_}
set data_flop {u_core.u_host.u_register_access.access_data\[3\]$_DFFE_PN0P_}
set status_select_flop {u_core.u_host.u_register_file.read_status\[2\]$_DFF_PN0_}
set enable_select_flop {u_core.u_host.u_register_file.read_setting\[1\]$_DFF_PN0_}
set irq_flop {u_core.u_host.u_register_file.irq_level$_DFF_PN0_}
set overrun_flop {u_core.u_host.u_register_file.irq_status\[2\]$_DFF_PN0_}
set answer_flop {u_core.u_host.u_register_access.answer_data\[3\]$_DFFE_PN0P_}
set enable_gate {u_core.u_host.u_register_file.g_setting\[1\].u_clock_gate.u_cell}

set restart [::pin_net $restart_flop Q]

# frame_enable's register already drives eight loads, the kit's fanout limit,
# so the patch takes it again from the inverted copy that one of them makes.
set frame_enable_n ""
foreach iterm [[::pin_net $frame_enable_flop Q] getITerms] {
  if { [$iterm isInputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]] } {
    set frame_enable_n [[[$iterm getInst] findITerm Y] getNet]
  }
}
if { $frame_enable_n == "" } {
  utl::error FLW 996 "patch: no inverted copy of frame_enable"
}
set write_data [::pin_net $data_flop Q]
set status_select [::pin_net $status_select_flop Q]
set enable_select [::pin_net $enable_select_flop Q]
set enable_write [::pin_net $enable_gate GATE]

# IRQ_STATUS write strobe, inverted: the shared input of the three clear
# terms, found behind frame_overrun's bit (nand2b, then o21ai pin A2)
set overrun_next [::driver_of [::pin_net $overrun_flop D]]
set keep_gate [::driver_of [[[$overrun_next getInst] findITerm B] getNet]]
if { [[[$keep_gate getInst] getMaster] getName] != "sg13g2_o21ai_1" } {
  utl::error FLW 994 "patch: unexpected clear logic behind $overrun_flop"
}
set status_write_n [[[$keep_gate getInst] findITerm A2] getNet]

# Old next state of irq_level, and the read value's bit 3 where it enters
# the answer register's multiplexer (a221oi pin B1)
set irq_next [::pin_net $irq_flop D]
set answer_next [::driver_of [::pin_net $answer_flop D]]
set answer_mux [::driver_of [[[$answer_next getInst] findITerm B1] getNet]]
if { [[[$answer_mux getInst] getMaster] getName] != "sg13g2_a221oi_1" } {
  utl::error FLW 995 "patch: unexpected read multiplexer behind $answer_flop"
}
set answer_mux [$answer_mux getInst]
set read_bit [[$answer_mux findITerm B1] getNet]

# Reset and scan enable from the irq flop's own leaves
set core_reset [::pin_net $irq_flop RESET_B]
set scan_enable [::pin_net $irq_flop SCE]

# Spare groups
# Three groups north of the register file. Unused inputs stay on their tie
# cells, so an o21ai with A2 low and an a21oi with B1 low act as nand2, and a
# nor2 with B low as an inverter.
set near $::env(PATCH_GROUP_NEAR)
set mid $::env(PATCH_GROUP_MID)
set far $::env(PATCH_GROUP_FAR)
foreach {suffix master} {flop0 sg13g2_sdfrbpq_1 flop1 sg13g2_sdfrbpq_1 mux2_1 sg13g2_mux2_1 inv_2 sg13g2_inv_2
                         nor2_2 sg13g2_nor2_2 o21ai_1 sg13g2_o21ai_1 nand2_2 sg13g2_nand2_2 a21oi_1 sg13g2_a21oi_1} {
  ::expect_master ${near}_$suffix $master
}
foreach {suffix master} {a21oi_1 sg13g2_a21oi_1 nand2_2 sg13g2_nand2_2 o21ai_1 sg13g2_o21ai_1} {
  ::expect_master ${mid}_$suffix $master
}
::expect_master ${far}_nand2_2 sg13g2_nand2_2
::expect_master ${far}_inv_2 sg13g2_inv_2

# The two flops' outputs take the register names of the new RTL's synthesis,
# which helps the equivalence proof pair them with its flops.
set enable_bit [::new_net u_core.u_host.u_register_file.beam_change_enable]
set change_bit [::new_net u_core.u_host.u_register_file.beam_change]

# IRQ_ENABLE[3]: a flop that reloads itself unless IRQ_ENABLE is written
set enable_next [::new_net beam_change_enable_next]
::hook ${near}_mux2_1 A0 $enable_bit
::hook ${near}_mux2_1 A1 $write_data
::hook ${near}_mux2_1 S $enable_write
::hook ${near}_mux2_1 X $enable_next
::hook ${near}_flop0 D $enable_next
::hook ${near}_flop0 Q $enable_bit

# IRQ_STATUS[3]: set by restart with frame_enable, kept unless written with 1
set data_n [::new_net beam_change_data_n]
set keep_n [::new_net beam_change_keep_n]
set set_n [::new_net beam_change_set_n]
set frame_enable [::new_net beam_change_frame_enable]
set change_next [::new_net beam_change_next]
::hook ${near}_nor2_2 A $write_data
::hook ${near}_nor2_2 Y $data_n
::hook ${near}_o21ai_1 A1 $status_write_n
::hook ${near}_o21ai_1 A2 $data_n
::hook ${near}_o21ai_1 B1 $change_bit
::hook ${near}_o21ai_1 Y $keep_n
::hook ${far}_inv_2 A $frame_enable_n
::hook ${far}_inv_2 Y $frame_enable
::hook ${far}_nand2_2 A $restart
::hook ${far}_nand2_2 B $frame_enable
::hook ${far}_nand2_2 Y $set_n
::hook ${near}_nand2_2 A $set_n
::hook ${near}_nand2_2 B $keep_n
::hook ${near}_nand2_2 Y $change_next
::hook ${near}_flop1 D $change_next
::hook ${near}_flop1 Q $change_bit

# irq_level gains the new pair
set irq_n [::new_net beam_change_irq_n]
set irq_with_change [::new_net beam_change_irq_next]
::hook ${near}_a21oi_1 A1 $change_bit
::hook ${near}_a21oi_1 A2 $enable_bit
::hook ${near}_a21oi_1 B1 $irq_next
::hook ${near}_a21oi_1 Y $irq_n
::hook ${near}_inv_2 A $irq_n
::hook ${near}_inv_2 Y $irq_with_change
::hook $irq_flop D $irq_with_change

# Read data bit 3 gains IRQ_STATUS[3] and IRQ_ENABLE[3]
set status_read_n [::new_net beam_change_read_status_n]
set enable_read_n [::new_net beam_change_read_enable_n]
set read_with_change [::new_net beam_change_read_bit]
::hook ${mid}_a21oi_1 A1 $change_bit
::hook ${mid}_a21oi_1 A2 $status_select
::hook ${mid}_a21oi_1 B1 $read_bit
::hook ${mid}_a21oi_1 Y $status_read_n
::hook ${mid}_nand2_2 A $enable_bit
::hook ${mid}_nand2_2 B $enable_select
::hook ${mid}_nand2_2 Y $enable_read_n
::hook ${mid}_o21ai_1 A1 $status_read_n
::hook ${mid}_o21ai_1 B1 $enable_read_n
::hook ${mid}_o21ai_1 Y $read_with_change
::hook [$answer_mux getName] B1 $read_with_change

# Reset and scan enable of the two flops
foreach flop [list ${near}_flop0 ${near}_flop1] {
  ::hook $flop RESET_B $core_reset
  ::hook $flop SCE $scan_enable
}

# Scan chain
# The two flops go into the chain that passes the register file, between
# the consecutive members nearest the group, so that chain grows by two.
source [file join [file dirname [info script]] scan_insert.tcl]
set chain_change [::scan_insert $block $::env(PATCH_CHAIN) [list ${near}_flop0 ${near}_flop1]]

# Nets whose pins changed
set patch_nets {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $before $name] || [dict get $before $name] != [::net_pins $net] } {
    lappend patch_nets $name
  }
}
set patch_nets [lsort $patch_nets]

# The spare groups' tie nets are dont_touch, which the global router reads as
# not to be routed, and each of them has lost pins.
foreach name $patch_nets {
  [$block findNet $name] setDoNotTouch 0
}
set stream [open $reports/patch_nets.txt w]
puts $stream [join $patch_nets \n]
close $stream
utl::report "Patch: [llength $patch_nets] nets changed"

# Spares used
set stream [open $reports/patch_spares.txt w]
foreach inst [lsort [lmap inst [$block getInsts] { expr { [string match spare_* [$inst getName]] ? [$inst getName] : [continue] } }]] {
  set pins {}
  set used 0
  foreach iterm [[::find_inst $inst] getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] } {
      continue
    }
    if { [lsearch -exact $patch_nets [$net getName]] >= 0 && ![string match spare_*_tie*_net [$net getName]] } {
      set used 1
    }
    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
  }
  if { $used } {
    puts $stream "$inst [[[::find_inst $inst] getMaster] getName] [join $pins { }]"
  }
}
close $stream

set stream [open $reports/used_spare_flops.txt w]
puts $stream "${near}_flop0 beam_change_enable\n${near}_flop1 beam_change"
close $stream

write_db $::env(PATCH_OUTPUT)
