# ==============================================================================
# mutate.tcl  -  placed database with five floorplan faults
# ==============================================================================

read_db $::env(DB)
set block [ord::get_db_block]

# Bank 6 turned on its side
set bank [$block findInst u_core.u_ref_bank_6.u_sram]
$bank setPlacementStatus PLACED
$bank setOrient R90
$bank setPlacementStatus FIRM

# One flop moved onto the middle of the notch
set core [$block getCoreArea]
set flop [$block findInst {u_core.u_clock_gen.u_reset_sync.q$_DFF_PN0_}]
$flop setLocation [expr {[$core xMin] + [$core dx] * 3 / 4}] [expr {[$core yMin] + [$core dy] * 5 / 6}]

# Chain 3 cut from its scan-in pad
foreach iterm [[[[$block findInst u_pad_smp_data_3] findITerm p2c] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} { $iterm disconnect }
}

# A lockup latch that also drives a functional input
set latch  [$block findInst scan_lockup_0_0]
set victim [[$block findInst {u_core.u_clock_gen.u_reset_sync.q$_DFF_PN0_}] findITerm D]
$victim disconnect
$victim connect [[$latch findITerm Q] getNet]

# One signal net routed on TopMetal1 across the notch
set net [[[$block findInst u_pad_smp_data_3] findITerm p2c] getNet]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
set y [expr {[$core yMin] + [$core dy] * 5 / 6}]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [expr {[$core xMin] + [$core dx] * 5 / 8}] $y
$encoder addPoint [expr {[$core xMin] + [$core dx] * 7 / 8}] $y
$encoder end

write_db $::env(BAD)
