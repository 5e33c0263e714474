Parasitics of the hand-off
==========================

Release 1.1's hand-off extracted each corner again with the layout tool. Its
SS file of the top differed from the layout's own SPEF from line 797,908 on
(3,137,903 lines against 3,137,905), and its TT file in 121 lines, by up to
9.8% of a value. The hand-off was run again into a scratch folder and gave the
same files.

The thread count is not the cause: extractions at 1 and at 4 threads were
byte for byte equal for each corner. The layout tool's extraction builds each
net's network according to the cell libraries loaded in the session. With SS
and FF loaded, in either order, as the final stage loads them, it equals the
layout's SPEF. The SS and TT sessions change 34 and 27 of the top's 60,155
nets, with the same total capacitance per net. None of these files is what
the sign-off times. The sign-off's own extraction of the top counts 90.8 pF
of wire capacitance, against 99.3 pF from the layout tool (median net +15%).

Since commit b111fb8 the hand-off copies each corner's SPEF from the sign-off
run of its level, only where that run read the handed-off DEF and extracted
and timed the corner, and writes the Liberty models on it. It stops
otherwise, and ``make handoff-spef-case`` shows it refusing another layout's
DEF, a missing TT file and a corner that was never extracted. The hand-off
from release 1.1's folders took 80 s, and all six SPEF files were equal to the
sign-off's (``cmp``). The release 1.2 hand-off is in runs/release_1_2.rst.
