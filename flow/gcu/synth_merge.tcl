# Return merge kept as a chain along the spine
# ABC rebalances the OR of the eight banks into a tree whose first gates each take two columns, and
# placement then pulls the whole tree into one clump that all 4,928 return wires must reach. Keeping the
# column and chain nets leaves one OR stage per column, which settles in the spine beside its column.
select -assert-count 2 gcu_return*/w:column_data gcu_return*/w:chain_data
setattr -set keep 1 gcu_return*/w:column_data gcu_return*/w:chain_data

# Register arrays as registers
# The slang front end reads every unpacked register array as a memory, and synthesis merged the write
# ports of a loop into wide words named NAME[word][bit], which no longer match the RTL's
# NAME[element][bit] (the sign-off comparison with the RTL lost 5,294 registers). Mapped here, each
# element keeps its own flops under its own name.
memory_collect
memory_map
opt_clean

# The fill register's copies kept apart
# gcu_fill holds one copy of the beat's slot and number for each bank (p1_copy), beside p1_id and p1_beat
# that the coalescer and the partitions read. All have the same inputs, and synthesis would merge them
# back into one register that fans out to every bank. One memory element a bank after the mapping above.
select -assert-count 8 gcu_fill*/w:*copy* {%ci:+[Q]} {gcu_fill*/t:$*dff*} %i
setattr -set keep 1 gcu_fill*/w:*copy* {%ci:+[Q]} {gcu_fill*/t:$*dff*} %i
select -assert-count 2 gcu_fill*/w:p1_id {%ci:+[Q]} gcu_fill*/w:p1_beat {%ci:+[Q]} %u {gcu_fill*/t:$*dff*} %i
setattr -set keep 1 gcu_fill*/w:p1_id {%ci:+[Q]} gcu_fill*/w:p1_beat {%ci:+[Q]} %u {gcu_fill*/t:$*dff*} %i
