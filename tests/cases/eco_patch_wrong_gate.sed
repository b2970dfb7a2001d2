# The first AND gate that the patch adds becomes an OR gate
0,/^cell \([^ ]*\) AND2x2_/s//cell \1 OR2x2_/
