# ============================================================================
# saturate.map  Release 1.2 count saturation on 1.1 spare cells
# ============================================================================
#
# count[k] and count_qn[k] are the true and QN nets of errors[k] in
# u_stream_in, increment_qn[k] the QN net of error_increment[k], and tie the
# cluster's tie-low net. Every other name is a new net. The adder reads the
# increment inverted, so the spares give it the gated increment inverted.

# ----------------------------------------------------------------------------
# Saturation flag, count bits 7:1
# ----------------------------------------------------------------------------

# cell        pin  net
spare_33_0    A    count[1]
spare_33_0    B    count[2]
spare_33_0    Y    saturate_nand_1_2
spare_33_1    A    count[3]
spare_33_1    B    count[4]
spare_33_1    Y    saturate_nand_3_4
spare_33_2    A    saturate_nand_1_2
spare_33_2    B    saturate_nand_3_4
spare_33_2    Y    saturate_and_1_4
spare_32_0    A    count[5]
spare_32_0    B    count[6]
spare_32_0    Y    saturate_nand_5_6
spare_32_2    A    saturate_nand_5_6
spare_32_2    B    count_qn[7]
spare_32_2    Y    saturate_and_5_7
spare_32_1    A    saturate_and_1_4
spare_32_1    B    saturate_and_5_7
spare_32_1    Y    saturate_full_n
spare_32_3    A    saturate_full_n
spare_32_3    Y    saturate_full

# ----------------------------------------------------------------------------
# Gated increment, inverted
# ----------------------------------------------------------------------------

spare_32_4    A    increment_qn[1]
spare_32_4    Y    saturate_increment_1
spare_32_6    A1   saturate_increment_1
spare_32_6    A2   saturate_full_n
spare_32_6    B    tie
spare_32_6    Y    saturate_gated_1_n
spare_32_7    A1   saturate_full
spare_32_7    A2   tie
spare_32_7    B    saturate_increment_1
spare_32_7    Y    saturate_pass_n
spare_32_8    A1   increment_qn[0]
spare_32_8    A2   saturate_pass_n
spare_32_8    B1   saturate_full
spare_32_8    B2   count[0]
spare_32_8    Y    saturate_gated_0_n

# ----------------------------------------------------------------------------
# Adder inputs
# ----------------------------------------------------------------------------

# Every load of the increment net but scan inputs moves to the gated net.
# from             to
move increment_qn[0]  saturate_gated_0_n
move increment_qn[1]  saturate_gated_1_n
