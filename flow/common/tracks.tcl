# ROUTING TRACKS
# The kit's pitches. M6 tracks start at 12 nm, like M4's, in place of 16 nm:
# the slices sit at the top both upright and mirrored about the x axis, and a
# block with pins on M4 and M6 lands on the top's tracks both ways only where
# the two layers' tracks start at the same offset.
foreach {layer x_offset x_pitch y_offset y_pitch} {
  M1  0.009 0.036 0.009 0.036
  M3  0.009 0.036 0.009 0.036
  M4  0.009 0.036 0.012 0.048
  M5  0.012 0.048 0.012 0.048
  M6  0.012 0.048 0.012 0.064
  M7  0.016 0.064 0.016 0.064
  M8  0.116 0.080 0.116 0.080
  M9  0.116 0.080 0.116 0.080
  Pad 0.116 0.080 0.116 0.080
} {
  make_tracks $layer -x_offset $x_offset -x_pitch $x_pitch -y_offset $y_offset -y_pitch $y_pitch
}

# M2 has one track under each of the seven signal lanes of a row.
foreach y_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
  make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $y_offset -y_pitch 0.270
}
