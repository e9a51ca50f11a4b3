# Routed timing is read as sign-off reads it. The placement hook stores a sign-off aim in
# the database, whose share and coupling factors come on top of the extracted wires and
# read the routed layout of run 5 about 55 ps slower than sign-off, so it is ended here.
set_signoff_aim -off
