# columns half a strap pitch off the straps after the first, and rows closer than the bump pitch
set bump_column_pitch 27.0
set bump_row_pitch 36.0
