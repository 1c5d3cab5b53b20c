# Applied to a layout DEF: the synthesized cells are renamed as hold buffers
s/\b_\([0-9][0-9]*\)_\b/hold9\1/g
