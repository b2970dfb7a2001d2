# The first register data pin of the patch loses its new net
0,/^connect [^ ]* D /{/^connect [^ ]* D /d}
