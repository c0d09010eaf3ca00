# the cell that drives the output port lab_tlast becomes an inverter, so that the port carries the
# complement of its register; a two-line window, since the cell's name and its output stand on two lines
$!N
s/^\( *\)[A-Za-z0-9]*_ASAP7_75t_[A-Z]* \([^ ]*\) (\.A(\([^)]*\)),\n\( *\)\.Y(lab_tlast));/\1INVx2_ASAP7_75t_R \2 (.A(\3),\n\4.Y(lab_tlast));/
P
D
