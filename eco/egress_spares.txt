spare_g72_and2
spare_g72_buf
spare_g73_and2
spare_g73_buf
spare_g35_and2
spare_g74_buf
