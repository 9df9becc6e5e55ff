# Flops outside the scan chains, as a testbench include
# Every plain flop with a connected output is listed, with a force of its
# output net to one bit of plain_value. Kinds: gray for the first stages of
# the pointer synchronizers, first for the other first stages, other for
# the rest. A netlist without any still compiles, and the testbench fails it.
# usage: awk -f checks/plain_flops.awk NETLIST > plain_flops.svh

BEGIN { RS = ";"; count = 0 }
$1 ~ /^DFF/ && $0 !~ /\.SE\(/ && match($0, /\.QN\([^)]+\)/) {
  net = substr($0, RSTART + 4, RLENGTH - 5)
  name = $2
  sub(/^\\/, "", name)
  kind = "other"
  if (name ~ /stage1_q/)
    kind = "first"
  if (name ~ /u_[wr]ptr_sync\.stage1_q/)
    kind = "gray"
  names[count] = name
  kinds[count] = kind
  nets[count] = net
  count++
}
END {
  print "task automatic list_plain_flops;"
  for (i = 0; i < count; i++)
    printf "  plain_name[%d] = \"%s\";\n  plain_kind[%d] = \"%s\";\n", i, names[i], i, kinds[i]
  printf "  plain_flops = %d;\nendtask\n\n", count
  print "task automatic force_plain_flops;"
  for (i = 0; i < count; i++)
    printf "  force dut.%s = plain_value[%d];\n", nets[i], i
  print "endtask\n"
  print "function automatic logic plain_output(int index);"
  print "  case (index)"
  for (i = 0; i < count; i++)
    printf "    %d: return dut.%s;\n", i, nets[i]
  print "    default: return 1'bx;"
  print "  endcase"
  print "endfunction"
}
