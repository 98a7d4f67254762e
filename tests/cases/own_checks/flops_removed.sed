# Every scan flop left out of the placement
/^ *- .* SDFHx[0-9]*_ASAP7_75t_[A-Z]* /d
