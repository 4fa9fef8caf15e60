Grant cycle model and triangle table
====================================

The first table search used a greedy list scheduler and found T ready at tile cycle 35 for a modulo-7 triangle table,
far above the chain length of 24. An SMT encoding (``model/schedule_search.py``, z3) then proved 25 and 26 impossible
and found 27. With the extra condition that two triangles on one tile never meet at 8, 10, 16, 20 or 24 cycles, 27 was
still reached. A table free of every distance from 8 to 26 other than multiples of 7 was proved impossible at 27.

``python3 model/grant_check.py`` on that table::

   forbidden triangle -> box: [1, 2, 3, 4, 5, 6, 7, 8, 9, 11, 12, 14, 15, 17, 18, 19, 20, 21, 23, 24]
   forbidden triangle -> triangle: [1, 2, 3, 4, 5, 6, 9, 11, 12, 13, 15, 17, 18]
   latency node 16 triangle 36 period 20
   required spacing 4       rate 1.000 stalls     0 pass
   reported spread 7/20     rate 0.770 stalls   895
   reported burst 8/20      rate 0.588 stalls  2100
   7 passed, 0 failed

Four triangle placement orders were compared on the same streams (prefer busy tiles, prefer the tile with the oldest or
newest triangle, prefer few recent boxes). The chosen order (busy tiles first, then the highest row) was as good as any
on every stream and is the cheapest in logic. The check was seen to fail on a table with two operations on one adder in
one cycle.

Not run: the grant RTL, which does not exist yet.
