Rescaler memory map
===================

The reference model keeps the persistence database as one array of cells. The design keeps it in eight
RM_IHPSG13_1P_512x64_c2_bm_bist banks. This document relates the two in the form of a memory mapping as
described by Koelbl, Burch and Pixley in *Memory Modeling in ESL-RTL Equivalence Checking* (sections
"Memory mapping", "Layout differences" and "Multiple memories"): for each bank, a universally quantified
relation between a read of the bank and reads of the array, with an address split and a bit-slice template.

Arrays
------

=========  ===============================  =================================================
Memory     Shape                            Read
=========  ===============================  =================================================
``M``      16,384 x 8 bits (the model)      ``read(M, {row[6:0], col[7:0]})``: cell (row, col)
``B0-B7``  512 x 64 bits each (the banks)   ``read(Bb, {h[4:0], j[3:0]})``: one bank word
=========  ===============================  =================================================

The write link addresses 64-bit words of ``M``. Its word address is ``wa = {row[6:0], colword[4:0]}``,
and the word holds cells ``8 * colword + k`` (``k`` = 0 to 7) in bits ``[8k+7:8k]``.

Address split
-------------

========================  =======================================  ========================
Word address field        Bank field                               Width
========================  =======================================  ========================
``row[1:0]``              row phase ``p``, bank bits ``[2:1]``     2
``colword[0]``            column parity ``q``, bank bit ``[0]``    1
``row[6:2]``              bank address ``[8:4]`` (``h``)           5
``colword[4:1]``          bank address ``[3:0]`` (``j``)           4
========================  =======================================  ========================

So ``bank(wa) = 2 * wa[6:5] + wa[0]`` and ``address(wa) = {wa[11:7], wa[4:1]}``.

Template
--------

Bank word bits ``[8k+7:8k]`` hold cell ``k`` of the word, that is the cell in column ``8 * colword + k``.
No bits are unused, and no cell is held twice.

Mapping
-------

For each bank ``b = 2p + q`` (``p`` = 0 to 3, ``q`` = 0 or 1)::

    MM(M, Bb):  for all h in [0, 31], j in [0, 15], k in [0, 7]:
                read(Bb, {h, j})[8k+7:8k] = read(M, {4h + p, 8 * (2j + q) + k})

=====  =====  ======  ============================  ================================
Bank   ``p``  ``q``   Rows held                     Columns held
=====  =====  ======  ============================  ================================
0      0      0       0, 4, 8, ... 124              words 0, 2, ... 30 (cells 0-7, 16-23, ...)
1      0      1       0, 4, 8, ... 124              words 1, 3, ... 31 (cells 8-15, 24-31, ...)
2      1      0       1, 5, 9, ... 125              even words
3      1      1       1, 5, 9, ... 125              odd words
4      2      0       2, 6, 10, ... 126             even words
5      2      1       2, 6, 10, ... 126             odd words
6      3      0       3, 7, 11, ... 127             even words
7      3      1       3, 7, 11, ... 127             odd words
=====  =====  ======  ============================  ================================

The eight relations together cover every cell of ``M`` exactly once, so ``M`` and the banks are equal when
all eight hold.

Conflict-free window reads
--------------------------

A window of 4 rows by 8 columns at (``r0``, ``c0``) holds rows with four different values of ``row[1:0]``,
so each row phase is read once. Its columns lie in the column words ``c0 >> 3`` and ``(c0 >> 3) + 1``, which
differ in parity, so each row phase reads each of its two banks once. One read of all eight banks therefore
returns the whole window.

Comparison at the end of a run
------------------------------

At the end of every testbench run, every word of every bank is read through the debug bank read
(``DBG_ADDR`` holds ``{b, h, j}`` and increments after each word) and compared through ``MM(M, Bb)`` with the
model's array. Any mismatch fails the run.
