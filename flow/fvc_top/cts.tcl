# SRAM CLOCK PINS OFF THE NET
# The tree builder puts the SRAMs on the macro tree with the slices, which
# would clock them well before their own registers. Their clock pins leave the
# net here and join a leaf of the register tree once it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "fvc_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ne "clk"} continue
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "cts: [llength $::sram_clock_pins] SRAM clock pins taken off clk"
