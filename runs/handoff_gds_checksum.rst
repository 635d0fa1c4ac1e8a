Hand-off GDS checksum
=====================

The GDS of stepping A from sign-off build 16 and the one from build 17 had different SHA-256
figures (246f5bdd3d696385 and a3e04fd289c0548b), although the two builds wrote byte-identical
final databases (61681c48ac6e3df5). The stream writer puts the time of writing into the
BGNLIB record and into every BGNSTR record, and those times were the only difference. A
checksum of the streamed file therefore names one build, and the chip could not check a
rebuilt GDS against the hand-off record.

``make handoff`` now writes the hand-off copy with ``scripts/gds_fixed_time.py``. It walks the
stream record by record, sets the two dates of each BGNLIB and BGNSTR record to 2000-01-01
00:00:00, and stops on any record that does not fit the stream. We ran it on two streams of
each stepping's final database:

========  ==================================================  ================  ================
Stepping  Stream                                              As streamed       Hand-off copy
========  ==================================================  ================  ================
A         build 16, ``build/pyr_top/eco/6_final.gds``         246f5bdd3d696385  e1a5032c1f376417
A         build 17, ``build/pyr_top/eco/6_final.gds``         a3e04fd289c0548b  e1a5032c1f376417
B         build 17, ``build/pyr_top_b/final/6_final.gds``     a8e42e96169f4f10  fcdf4baf2dec1123
B         build 17's database streamed again (``do-gds``)     d7eb72b724e4cf3f  fcdf4baf2dec1123
========  ==================================================  ================  ================

The second B stream came from ORFS's ``do-gds`` in a scratch folder, on a copy of build 17's
``6_final.odb`` and ``6_final.def``. Each copy held 241 structures. The hand-off records of
both steppings were then written again from sign-off build 17 by ``make handoff``, with the
copy's checksum beside those of the layout that sign-off read.

The script was seen to fail on bad input. A copy of A's hand-off GDS cut off at 5,000,000
bytes stopped it with "record of length 12 at byte 4999990 does not fit the stream", and a
seven-byte file of text with "record of length 26465 at byte 0 does not fit the stream". Both
exited with status 1 and wrote nothing.

The copy is not what sign-off reads. Sign-off reads the flow's own stream, whose checksum the
records keep as the figure of that build.
