# Carries every replay to extract with a pool slot of 24 or above, which pool_extract_slot_in_range must refuse
s/^    extract_slot <= lookup_slot;$/    extract_slot <= lookup_slot | POOL_BITS'(24);/
