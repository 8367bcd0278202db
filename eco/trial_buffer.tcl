# Trial edits for the metal-only ECO stage: a spare buffer in front of the port buffer of chan_tready, which leaves
# the function as it is

set port_net [[$block findBTerm chan_tready] getNet]
set port_buffer [[$port_net getFirstOutput] getInst]
set input [$port_buffer findITerm A]
set old_net [$input getNet]
lassign [$port_buffer getLocation] x y
set dbu [$block getDbUnitsPerMicron]
set spare [$block findInst [take_spare buf [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]]

set new_net [odb::dbNet_create $block eco_trial_chan_tready]
$input disconnect
$input connect $new_net
[$spare findITerm A] connect $old_net
[$spare findITerm Y] connect $new_net
puts "eco: [$spare getName] in front of [$port_buffer getName] on [$old_net getName]"
