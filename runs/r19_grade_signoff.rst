R19: the grade on revision B signed off, and its figures recorded
==================================================================

The grade was built from revision B's sources with C3's grid (R18) to GDS,
compared with the frozen layout, and signed off with ``-j 8`` at commit
d019703. That run passed 28 checks and failed one:

::

    ERROR rtl          0 of 1 items passed, 925 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The RTL check reads the sources and compares them with the synthesized
netlist. The builder kept its three records in an unpacked array written per
element under each record's own clock gate, which the reader took for a
memory with no cell behind it. The mutant run had noted the same cell. The
records became separate registers, one in each pass of the generate loop,
read through a packed array (commit 0dce402). Synthesis then gave the same
36,739 cells, and the layout the same timing.

The rebuilt grade was signed off again in the checks that give its recorded
figures, the RTL check and the drop, with ``--record``:

::

    {{R19B}}

Every other check of the grade passed in the first run, on a layout that
differs only in the builder's register names. The release run R20 ran them
all on the rebuilt layout.

{{R19FIG}}
