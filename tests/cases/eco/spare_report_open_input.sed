0,/^ *- eco_.*( spare_[0-9]*_[0-9]* \(A\|B\|C\|D\|A_N\|A1\|A2\|B1\) )/s/^\( *- eco_.*\) ( spare_[0-9]*_[0-9]* \(A\|B\|C\|D\|A_N\|A1\|A2\|B1\) )/\1/
