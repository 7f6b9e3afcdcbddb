# Replays from pool slots 24 to 31, past the last of the 24 slots, which pool_replay_slot_in_range must refuse
s/^        replay_slot = POOL_BITS'(s);$/        replay_slot = POOL_BITS'(s) | POOL_BITS'(24);/
