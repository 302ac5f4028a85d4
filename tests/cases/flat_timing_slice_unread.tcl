# expect: FAIL  [0-9]* drivers without parasitics
# the parasitics of slice 3 are not read
set skipped {u_slice_3}
