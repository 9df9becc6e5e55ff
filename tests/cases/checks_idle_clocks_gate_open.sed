# Enable of module 0's buffer read gate tied high, so its regfile read clocks run at idle
/^ *ICG[A-Za-z0-9_]* \\u_buffer0\.u_read_gate\.u_icg /,/;/ {
  s/\.ENA([^)]*)/.ENA(1'b1)/
  t tied
}
b check
:tied
h

# Where the gate is not found, the script stops with status 3 before the
# end of the netlist.
:check
$ {
  x
  /ENA(1'b1)/ ! {
    s/.*/no ENA pin of u_buffer0.u_read_gate.u_icg in the netlist/w /dev/stderr
    Q 3
  }
  x
}
