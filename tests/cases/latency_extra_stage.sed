s/^\( *\)logic rise_meta;/&\n\1logic rise_late;/
s/^\( *\)logic fall_meta;/&\n\1logic fall_late;/
s/^\( *\)rise_q <= 1'b0;/&\n\1rise_late <= 1'b0;/
s/^\( *\)fall_q <= 1'b0;/&\n\1fall_late <= 1'b0;/
s/^\( *\)rise_q <= rise_meta;/\1rise_late <= rise_meta;\n\1rise_q <= rise_late;/
s/^\( *\)fall_q <= fall_meta;/\1fall_late <= fall_meta;\n\1fall_q <= fall_late;/
