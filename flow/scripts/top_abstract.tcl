# Top-level abstract

read_db $::env(RESULTS_DIR)/6_final.odb
set out $::env(ABSTRACT_OUT)
file mkdir [file dirname $out]
write_abstract_lef -bloat_occupied_layers $out
puts "abstract: wrote $out"
