s/\(line_delay\[0\] || bcr, phase == 2.d0\) && !bcr}/\1}/
