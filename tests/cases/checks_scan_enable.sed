# Second stage of bit 5 of module 1's write pointer with its scan enable tied low
/u_buffer1\.u_wptr_sync\.stage2_q\[5\]/,/;/s/\.SE([^)]*)/.SE(1'b0)/
