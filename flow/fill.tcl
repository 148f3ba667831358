# Row fill

# Fill the rows
# The kit's checks want every row filled. Decap cells take the wide gaps, so the rows need about a
# tenth of the instances that two-site fillers alone would, and they go in ahead of detailed routing
# because their first-metal shapes are obstructions that the router must see.
set fill_masters {}
foreach flavor {L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${size}_ASAP7_75t_$flavor
  }
}
filler_placement $fill_masters
global_connect
