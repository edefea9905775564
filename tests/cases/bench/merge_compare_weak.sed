# The sort array's merge compare with bit 1 of the stored access type read as 0 at the bottom, a middle and
# the top entry that a merge can reach (ranks 0, 19 and 37 of a batch of depth 40): a read merging into a
# write entry there keeps the read, and a write merging into an atomic entry keeps the write.
s/if (load_access > entry_access\[i\]) begin/if (load_access > ((i == 0 || i == 19 || i == 37) ? {1'b0, entry_access[i][0]} : entry_access[i])) begin/
