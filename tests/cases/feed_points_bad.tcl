# bump plan shifted by a quarter strap pitch, with rows closer than the bump pitch
set bump_origin {20.52 12.80}
set bump_row_pitch 36.0
