# Per-track configuration copies
# The four copies of each configuration register hold one value, and
# opt_merge folds equal registers into one, which then fans out to the loops
# of all four tracks (track 3's offset shift bit launched the worst paths of
# every earlier layout). Each copy is kept.
foreach register {track_slice_threshold track_drop_low track_drop_high track_kp_shift track_off_shift} {
  select -assert-min 4 tre_partition/w:$register %ci1 tre_partition/c:* %i
  setattr -set keep 1 tre_partition/w:$register %ci1 tre_partition/c:* %i
}
