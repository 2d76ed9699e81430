Run 13: further DRC draws and the hold buffers by cause on both released layouts
================================================================================

This run changes no layout. It judges the released layouts of both grades again: the 800 MHz
layout of run 12 (DEF SHA-256 ``351bd174...``) and the 1 GHz layout of run 11
(``cc29c19e...``), each as the GDS merged from that DEF after the ECO round.

DRC on further draws
--------------------

The sign-off DRC of ASAP7 judges 98 of the die's 486 windows of 10 um in one run. We ran the
drc check alone on four further draws of each grade (``signoff run CONFIG --only drc --seed N``
with seeds 2, 3, 4 and 5, each in its own output folder). Every draw passed with no marker
outside the rules that stock blocks also break::

    note: the deck ran on 98 of the die's 486 windows; --seed draws others
    note: 120510 markers lie in 15 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL latina_lsu (not signed off): 1 passed; ...

``scripts/drc_windows.py`` places each judged window by the centre of its clip and counts the
distinct windows over the release draw and the four new ones. The draws overlap by 40 to 54
windows each, so five draws cover less than half of the die.

=====================  ====================  ======================  =============================
Grade                  Draws (seeds)         Markers judged          Distinct windows judged
=====================  ====================  ======================  =============================
800 MHz (run 12)       release, 2, 3, 4, 5   0 in every draw         213 of 486 (43.8%)
1 GHz (run 11)         release, 2, 3, 4, 5   0 in every draw         216 of 486 (44.4%)
=====================  ====================  ======================  =============================

One window in two of the draws was not told apart by its centre (an empty clip), so each
count may be one low. No marker was found, so the shared flow was not changed. The other
273 and 270 windows have not been judged by the deck.

Hold buffers by cause
---------------------

``make hold-buffers`` reads the DEF after the ECO round and follows each hold buffer up
through any buffers to the cell or port that drives it, and down to the pins that it delays.
A buffer that ends on a macro pin counts as a macro input, one that ends only on scan inputs
(or starts at ``scan_in``) as shift, one driven from an input port as an input port against the
registers behind it, and the rest as other. The stage is the first of the clock tree and
global route DEFs that holds the buffer, else the ECO round. This is a structural count and
does not time the paths.

=======================  ===========================  ===========================
Cause                    800 MHz tree / route / ECO   1 GHz tree / route / ECO
=======================  ===========================  ===========================
input port to register   809 / 213 / 99 = 1,121       789 / 281 / 0 = 1,070
shift                    179 / 461 / 59 = 699         174 / 308 / 0 = 482
macro input              0                            0
other                    515 / 519 / 109 = 1,143      244 / 507 / 0 = 751
total                    1,503 / 1,193 / 267 = 2,963  1,207 / 1,096 / 0 = 2,303
=======================  ===========================  ===========================

Input ports remain the largest single cause in both grades, about 38% and 46% of the buffers.
Their hold external delay of 0 counts from the mean clock arrival, so every register clocked
after the mean needs padding at its port. No macro input has a hold buffer, which the macro
clock lead was built for. The 1 GHz ECO round added none, because no mode there was below its
5 ps aim.

Not done
--------

The timing models of every mode, the context constraint files, the grade names of the hand-off
views, the bench cases for the surviving mutants and the further mutant draws were not
finished in this run and did not land. Nothing here was signed off again.
