# ==============================================================================
# spares_in_use.txt
# Spare pins wired by the counter clear fix
# ==============================================================================

# One row for each spare pin that the fix wires, as INSTANCE PIN NET. NET is
# written as the database names it, or as @INSTANCE/PIN for the net that
# holds another pin, so that a pin of the function is checked too. A listed
# pin must lie on its net and never on a tie. The other pins of a listed
# spare stay on the group's ties, or open for an output. Text after # is a
# comment.

# s_axi_wstrb[0] and s_axi_wdata[0], each after its input buffer
spare_g45_nand2_0  A  net7412
spare_g45_nand2_0  B  net7380
spare_g45_nand2_0  Y  eco_clear_enable_n

# UNDERRUN_COUNT clear
spare_g45_inv_0    A  u_regs/_0090_
spare_g45_inv_0    Y  eco_underrun_term_n
spare_g45_nor2_0   A  eco_underrun_term_n
spare_g45_nor2_0   B  eco_clear_enable_n
spare_g45_nor2_0   Y  @u_regs/clear_underrun$_SDFF_PN0_/D

# SATURATION_COUNT clear
spare_g45_inv_1    A  u_regs/_0091_
spare_g45_inv_1    Y  eco_saturation_term_n
spare_g45_nor2_1   A  eco_saturation_term_n
spare_g45_nor2_1   B  eco_clear_enable_n
spare_g45_nor2_1   Y  @u_regs/clear_saturation$_SDFF_PN0_/D
