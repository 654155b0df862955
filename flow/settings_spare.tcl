# ------------------------------------------------------------------
# settings_spare.tcl
# Spare cell plan of the spare-cell base
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Group
# ------------------------------------------------------------------
# Master, type name and count. Every cell is RVT, and the tie cell
# drives every input of its group.
set spare_cells      {SDFHx1_ASAP7_75t_R   sdf  2
                      INVx1_ASAP7_75t_R    inv  2
                      NAND2xp5_ASAP7_75t_R nand 2
                      NOR2xp33_ASAP7_75t_R nor  2
                      AO21x1_ASAP7_75t_R   ao   1
                      OA21x2_ASAP7_75t_R   oa   1
                      XOR2xp5_ASAP7_75t_R  xor  1
                      BUFx4f_ASAP7_75t_R   buf  1}
set spare_tie        {TIELOx1_ASAP7_75t_R tie 1}

# ------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------
# Points at the pitch over the core, at the fine pitch over the box of
# the register file's cells grown by half the fine pitch, and at the
# centre of each channel between two SRAMs that is narrower than the
# pitch. A group whose cells lie further than the reach from its point
# after legalization is dropped.
set spare_pitch      20.0
set spare_fine_pitch 10.0
set spare_fine_cells u_regs.*
set spare_reach      5.0

# Nets whose wires may change: one tie net a group, about 90, and the
# rest for neighbours that the router moves
set spare_rerouted   500
