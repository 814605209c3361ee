# Turns the header queue's register file to R180, which the floorplan check must refuse
s/\(- u_header_queue\.u_ram\.u_macro fakeregfile_128x64 + FIXED ( [0-9]* [0-9]* )\) [A-Z]* ;/\1 S ;/
