# The partition's abstract keeps every shape of a busy layer within 2 um of its edge, and closes the rest.
# Merged with the default growth, the M5 shapes beside the band-facing pins covered those pins, and the
# top's router left spacing markers at them.
proc write_block_abstract {file} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2 $file
}
