DRC draws
=========

Sign-off's DRC check cuts the die into 170 windows (10 columns by 17 lines of about 9.7 x 9.5 um) and runs the kit's deck on 36 of them, drawn by ``--seed`` with a weight that favours windows holding more wires. Release 1.0 was signed off on the default draw. To cover more of its layout, the drc check alone was run with seeds 5 to 17 on the build of the release (database and DEF identical to the clean release build), each with its own output folder:

.. code-block:: text

   signoff run signoff/cre.toml --only drc --seed N -j 1 --out /var/cache/cre-drc/seedN

Every draw passed, with no marker outside the rules that stock blocks break (12,061 to 13,876 stock markers a draw, not judged). ``scripts/drc_windows.py`` reads each draw's window cuts and finds the window of each from its shapes, which reach at most 0.6 um past the window's edges. Its output, runs/drc_windows.txt, lists each draw and maps the number of draws that checked each window. The script stops on a folder without a drc check (tried on a rebuilt-only run).

.. list-table:: Windows checked
   :header-rows: 1

   * - Draws
     - Windows checked at least once
     - Not checked
   * - default draw only (release sign-off)
     - 36 of 170
     - 134
   * - seeds 5 to 17 (13 draws, 468 window runs)
     - 123 of 170
     - 47

The 47 windows that no draw reached are listed at the end of runs/drc_windows.txt. Of them, 30 are in the outer columns 0 and 9 from the south edge to line 14, and 16 in columns 1 and 8, which lie over the eight window macros and their 7.1 um halos. These windows hold no standard cells, the macros are black boxes that the deck takes as their LEF pins, and their only wires are the M6 and M7 wires that cross the macros and the macro pin connections, so the draw's weight rarely picks them. The last one is at the die's south edge (column 3 of line 0), a logic window that the draws missed by chance. The seeds 2, 3 and 4 of an earlier layout (commit 7c7ea87) are not counted here.

Not run: a DRC of the whole die in one piece. The ECO of release 1.1 changes only the cells and wires of its patch; its own sign-off draws its windows again.

Release 1.2
-----------

Release 1.2 must have every window that holds a spare group, and every window that release 1.1's ECO changed, checked at least once. ``scripts/drc_needed.py`` finds them from the databases: 68 windows hold spare cells, and the 587 cells that the ECO added, removed, moved or resized and the 827 nets whose wires it changed reach 106 windows in all (runs/drc_needed.txt). The drc check alone was run on the in-place build of release 1.2, one draw a run:

.. code-block:: text

   signoff run signoff/cre_spare.toml --only drc --seed N -j 1 --out /var/cache/cre-drc12/seedN

``scripts/drc_windows.py --need runs/drc_needed.txt`` reads the draws and lists the needed windows that none reached. Its output is runs/drc_windows_12.txt.

Every draw passed, with no marker outside the stock classes (12,567 to 14,288 stock markers a draw, not judged).

.. list-table:: Windows of release 1.2 checked
   :header-rows: 1

   * - Draws
     - Windows checked
     - Needed windows checked
   * - sign-off's default draw
     - 36 of 170
     - 
   * - default draw and seeds 21 to 30 (11 draws)
     - 127 of 170
     - 102 of 106
   * - default draw and seeds 21 to 34 (15 draws)
     - 130 of 170
     - 102 of 106

The needed windows that no draw reached are 2,0 (the south edge of the lane channel), 8,3 (the east macro column) and 1,14 and 9,14 (over the top macros and the north strip's ends). They hold wires that the ECO of release 1.1 rerouted, and 1,14 and 9,14 also hold cells of the north strip's outer groups. The draw's weight favours windows with more wires, and the last four draws reached none of them, so they were not checked. Not run: a DRC of the whole die in one piece.
