# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Followpins and the M5/M6 straps serve the cells of the arm and the channel.
# The slices' outlines block them on M1 to M6, so over a slice only M7 and up remain.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps cross the whole die at 5.12 um, VSS and VDD in turn, so each net
# repeats every 10.24 um (160 tracks). The 70 or so tracks between two straps
# carry the neighbour bus and the top's own wires. pdngen measures the offset
# from the core edge to the first strap's centre, which is put on a track.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set m7_track [lindex [[[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M7]] getGridX] 0]
set m7_offset [expr {(2000 + ($m7_track - [$core xMin]) % 64 + 64) / double($dbu)}]
# The counter tables in the channel meet the grid above them only through
# M7, so a strap of each net must cross each 8.36 um table. On the 302.3 um
# die none of VSS did, and the north table's VSS dropped 19.9% (top-10). The
# pattern moves east by whole tracks until a strap's west edge lies 0.5 um
# inside the tables' west edge, and the next strap then also crosses them.
set table_lefts {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend table_lefts [[$inst getBBox] xMin]
  }
}
set table_left [lindex [lsort -integer $table_lefts] 0]
set strap_left [expr {[$core xMin] + round($m7_offset * $dbu) - 272}]
set m7_shift [expr {(($table_left + 500 - $strap_left) % 5120 + 5120) % 5120}]
set m7_shift [expr {(($m7_shift + 63) / 64) * 64}]
set m7_offset [expr {$m7_offset + $m7_shift / double($dbu)}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.576 -pitch 10.24 -offset $m7_offset

# M8 and M9 carry power only. M9 pairs repeat every 10 um, with a pair centred
# under every column of the 50 um bump array, which is centred on the die.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 1.0
set die [[ord::get_db_block] getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set columns [expr {int(floor(($die_width - 20.0) / 50.0)) + 1}]
set first_column [expr {[$die xMin] / double($dbu) + ($die_width - 50.0 * ($columns - 1)) / 2}]
set m9_offset [expr {fmod($first_column + 2.5 - [$core xMin] / double($dbu) + 100.0, 10.0)}]
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.4 -pitch 10.0 -offset $m9_offset

# Vias between M6 and up stand 80 nm apart, because the deck's cut spacing of
# 45 nm on V6 and V7 is wider than pdngen's default arrays. V8 needs 114 nm.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# A slice's supply pins are its M6 straps. Every M7 strap drops a via onto each
# slice strap of its own net that it crosses.
define_pdn_grid -name slices -macro -cells fvc_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMS
# An SRAM's M4 rails take the core grid's M5 straps, two of each net over
# a counter table, which reach M7 through M6. Each counter table draws about
# 8 mW, and with the core's M6 at 5.4 um only 12 M5-M6 crossings fed it: the
# north table read 14.8 mV of drop (2.11%, limit 2%) in top-07's sign-off,
# 2 mV over the cells beside it. Over each SRAM and its halo M6 straps stand
# at a quarter of the core's pitch, which gives four times the crossings.
define_pdn_grid -name srams -macro -cells {fakeregfile_128x64 fakeram7_128x64} -voltage_domains CORE \
  -halo {1 1 1 1}
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.08 0.08}
