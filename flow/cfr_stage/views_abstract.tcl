# cfr_stage abstract

source [file join [file dirname [info script]] .. setup.tcl]
set work $::env(VIEWS_WORK)
file mkdir $work

# Write the abstract with every used layer blocked, which the abstract script then opens up
read_db $results/$::env(ABSTRACT_FROM).odb
write_abstract_lef -bloat_occupied_layers $work/occupied.lef
puts "views: abstract of $::env(ABSTRACT_FROM) in $work/occupied.lef"
