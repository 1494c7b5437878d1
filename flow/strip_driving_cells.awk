# Copies an SDC without its set_driving_cell lines
/^[[:space:]]*set_driving_cell[[:space:]]/ { next }
{ print }
