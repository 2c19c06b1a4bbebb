# Appended to the top's layout settings: a 60 um plain channel above the third macro row
set north_gap 60.48
