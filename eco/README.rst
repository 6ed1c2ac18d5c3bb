==========================================
Change files for the routed layout
==========================================

1 Use
=====

A change that reaches the layout after routing is made as an ECO on the
final database, so that the RTL and the layout scripts of the frozen design
stay as they are and ``make`` still rebuilds that database. The change is a
file of commands. ``make eco ECO=FILE`` runs it with ``flow/eco.tcl`` on
``6_final.odb`` and its extracted parasitics, and writes the result into
``build/flow/eco/NAME/``, where NAME is the file's name without ``.eco``.
A change can start from the layout of an earlier change instead, which the
Makefile names in ``ECO_START_NAME`` (a stage path below ``build/flow``).

Release 1.5 is the final database after ``release_1_5.eco``. That file
holds only the timing repairs, which change nothing when the extracted
timing meets every check, and ``make route`` ends with its GDS.

Release 1.4 was its own layout's final database after ``release_1_4.eco``,
which holds the same timing repairs. The file is not part of the build. It
runs at commit acf1ed3, where ``make route`` builds release 1.4.

Release 1.3 was its own layout's final database after ``release_1_3.eco``,
which holds the same timing repairs. The file is not part of the build. It
runs at commit e203e8b, where ``make route`` builds release 1.3.

Release 1.2 was its own layout's final database after ``release_1_2.eco``,
which resizes one copy of the correlator's job load gate and then repairs
timing. The layout of 1.3 does not need that resize, so the file is not
part of the build. It runs at commit 1750b0f, where ``make route`` builds
release 1.2.

The change files of releases 1.0 to 1.1 ran on an earlier layout and are
not part of the build. They are kept with ``scripts/eco_1_1.py``, which
wrote ``cse_1_1.eco``, and run at commit 3a5e0dd, where ``make route``
builds the three layouts and ``make eco-file-check`` writes ``cse_1_1.eco``
again. Release 1.0 was that layout's final database after ``release.eco``,
release 1.0.1 was release 1.0 after ``cse_1_0_1.eco``, and release 1.1 was
release 1.0.1 after ``cse_1_1.eco``.

rtl/, tb/, tests/ and model/ hold revision 1 of the register map.
``cse_1_1.patch`` turns a copy of them into revision 2, which ``make
rev2`` writes to ``build/rev2`` and whose design file names that copy.

2 Format
========

Each line holds one command and its words, separated by blanks. A ``#``
starts a comment that runs to the end of the line. Instance, pin, net and
cell names are written as the database holds them, with the hierarchy
separated by dots (``u_peak.u_bank_a.u_macro``) and brackets escaped
(``g_bank\[0\]``). The commands are these.

==============================  ==============================================
Command                         Change
==============================  ==============================================
``resize INST CELL``            another size or threshold of the same cell
``buffer CELL NET``             a buffer after the driver of NET
``buffer CELL NET PIN ...``     a buffer before the given loads (INST/PIN)
``swap INST PIN PIN``           the nets of two input pins exchanged, which is
                                refused unless the cell's function stays
``disconnect INST PIN``         the pin taken off its net
``connect INST PIN NET``        an open pin put on NET, which is made if new
``repair setup``                setup repair on the extracted parasitics
``repair hold``                 hold repair on the extracted parasitics
==============================  ==============================================

The commands run in the order of the file. A pin must be disconnected before
it is connected again. Spare cells and their tie nets are dont_touch in the
layout, and the stage lifts that mark only for the connection that the file
names. A new buffer takes the name ``NAME_buffer_N`` and its output net
``NAME_net_N`` exactly, where N counts the buffer commands of the file, so
that a later line can name either.

3 Stage
=======

Fillers are removed only when the file resizes or adds cells, so that a file
of connections alone leaves every cell, fill included, where it was. The
edits run inside an incremental global route. A repair runs only where the
extracted timing misses, with every placed cell locked. Every cell that was
not added or resized is locked again while the new and resized cells are
legalized. The
wires of every net whose pins changed or moved are removed, and the router
routes those nets again among the wires that stay. Fill and the supply
connections follow, then the database, DEF, netlist without physical cells
and SPEF are written, and the slack of every scene is reported before and
after the change.

The outputs in ``build/flow/eco/NAME/`` are listed below.

==============================  ==============================================
File                            Content
==============================  ==============================================
``7_eco.odb``, ``7_eco.def``    layout after the change
``7_eco.v``                     netlist without fill and tap cells
``7_eco.spef``                  parasitics extracted after the change
``7_eco.gds``                   merged GDS
``logs/7_eco.log``              session log, ending with the change summary
``reports/7_eco_changes.txt``   cells added, resized, removed and moved, and
                                the nets routed again
``reports/7_eco_drc.rpt``       router violations left, when nets were routed
==============================  ==============================================

4 Files
=======

The files of this folder are listed below.

==============================  ==============================================
File                            Content
==============================  ==============================================
``release_1_3.eco``             timing repairs of release 1.3
``release_1_2.eco``             gate resize and timing repairs of release
                                1.2 (at 1750b0f)
``release.eco``                 timing repairs of release 1.0 (at 3a5e0dd)
``cse_1_0_1.eco``               select drivers of the root multiplexers,
                                release 1.0.1, signed off by
                                ``signoff/cse_1_0_1.toml`` (four added cells,
                                six rerouted nets, at 3a5e0dd)
``cse_1_1.eco``                 revision 2 of the register map from spare
                                cells, release 1.1, written by
                                ``scripts/eco_1_1.py`` from the 1.0.1 netlist
                                and DEF, and signed off by
                                ``signoff/cse_1_1.toml`` (no added, removed,
                                resized or moved cell, at 3a5e0dd)
``cse_1_1.patch``               revision 2 of the RTL, the testbench, the
                                unit tests and the reference model
==============================  ==============================================

The change files of the stage's demonstrations stand in
``tests/cases/eco/``, and their runs are recorded under ``runs/``.
