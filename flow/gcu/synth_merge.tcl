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
