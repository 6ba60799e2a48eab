# ============================================================================
# break_spares.tcl : ECO database with a spare rewired and moved
# ============================================================================

read_db $::env(BREAK_DB)
set block [ord::get_db_block]

proc find_pin {path} {
    lassign [split $path /] name pin
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "no pin $path"
    }
    return $iterm
}

# ---------------------------------------------------------------- one more pin rewired
# A free spare's input is taken off its tie net onto the net of a pin that
# the ECO wired. dont_touch is lifted first, as the ECO does.
set iterm [find_pin $::env(BREAK_PIN)]
set net [[find_pin $::env(BREAK_NET_OF)] getNet]
set tie [$iterm getNet]
[$iterm getInst] setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $net
puts "Broken: $::env(BREAK_PIN) moved from [$tie getName] to [$net getName]"

# ---------------------------------------------------------------- one used spare moved
set inst [$block findInst $::env(BREAK_MOVE)]
set site_width [[[$inst getMaster] getSite] getWidth]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + $site_width}] $y
$inst setPlacementStatus LOCKED
puts "Broken: $::env(BREAK_MOVE) moved by one site, [ord::dbu_to_microns $site_width] um"

write_db $::env(BREAK_OUTPUT)
