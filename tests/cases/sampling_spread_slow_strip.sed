s/^\( *\)sg13g2_buf_[0-9]* \([^ ]* (\.A(strip\[5\]),\)/\1sg13g2_dlygate4sd3_1 \2/
