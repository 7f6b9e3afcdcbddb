# Lets the read index of a 24-entry queue run on to 31 before it wraps, which queue_read_index_in_range must refuse
s/^        read_index <= (read_index == INDEX_BITS'(DEPTH - 1)) ? '0 : read_index + 1'b1;$/        read_index <= (read_index == INDEX_BITS'(DEPTH - 1) \&\& DEPTH != 24) ? '0 : read_index + 1'b1;/
