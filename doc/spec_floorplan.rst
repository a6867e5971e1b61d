.. ============================================================================
.. spec_floorplan.rst
.. Lane bands, fixed blocks and shell lock, included by the specification
.. ============================================================================

16.1 Device grid
----------------

The LFE5U-85F has logic slices in columns 2 to 124 and rows 2 to 93, four
slices and eight LUT4 and flip-flop sites per tile. The EBRs sit in rows 22,
46, 70 and 82, 52 in each row, and the multipliers in rows 10, 34 and 58, 52
in each row as 26 column pairs. Columns 65 to 68 carry neither. Coordinates
below are nextpnr tile coordinates (``X`` column, ``Y`` row), which equal
the Trellis ``R``/``C`` numbers.

Every lane needs 13 multipliers, so a lane band must hold three multiplier
column pairs (18 multipliers over the three DSP rows). Eight bands take 24 of
the 26 pairs. This sets the band edges. The two pairs left over lie at the
right edge of the die.

16.2 Lane bands
---------------

The die is divided into eight lane bands that span its full height. Lanes 0
to 3 (even range bins) lie in the left half and lanes 4 to 7 in the right
half, so that each half's channel sum stays local. Columns 55 to 57 and 112
to 124 belong to no band. The bands and the sites they contain are listed
below.

=====  ==========  ===========  ====  ==========
Band   Columns     LUT4 and FF  EBR   MULT18X18D
=====  ==========  ===========  ====  ==========
0      2 – 15      9,520        24    18
1      16 – 29     9,520        24    18
2      30 – 42     8,840        24    18
3      43 – 54     8,160        20    18
4      58 – 71     9,520        24    18
5      72 – 84     8,840        24    18
6      85 – 98     9,520        24    18
7      99 – 111    8,840        24    18
=====  ==========  ===========  ====  ==========

A band holds its lane's fixed blocks (section 16.3). Neither the rest of the
engine lane nor any shell cell is constrained to a band. nextpnr's static
placer applies region constraints only in its final legalisation, which did
not finish within 35 minutes with shell regions, and a shell compressed into
regions by the pre-place script (``make shell-regions``, kept for study)
missed every clock by about half in the placement estimate (``runs/pnr-4``).

16.3 Fixed blocks
-----------------

The pre-place step of ``flow/floorplan.py`` binds four kinds of cells to
their lane's band before placement, in both variants and on every seed, in
the order listed.

* The 12 cube EBRs of lane ℓ: bank ``b`` is placed in EBR row 46, 70 or 82
  for ``b div 4`` = 0, 1 or 2, at the ``b mod 4``-th of the four middle EBR
  columns of the band. The lane's read multiplexer and write copy therefore
  span 36 rows in the lower half of the band.
* The 13 multipliers of each lane, in pipeline order up the band from the
  cube: the window and the first twiddle stage in row 58, the second twiddle
  stage in row 34 and the phase correction in row 10, each group centred in
  the band.
* The lane's own EBRs (the FFT delay line of stage 0 in both variants, and
  the delay line of stage 1 and the twiddle table of stage 2 in the
  proximity variant): the free EBR sites of the band nearest to row 58, then
  nearest to the band's centre column. Without this a proximity placement
  put a lane-0 delay line 73 columns from its butterfly (``runs/constant-ties-1``).
* The lane's coefficient table RAM (section 7.11.2): the free EBR site of row
  22, the EBR row next to the correction multipliers in row 10, with the
  smallest distance to the nearest of them, then the leftmost. The distance
  is counted in tiles, columns plus rows, and row 22 lies 12 rows from row
  10.

The table RAMs are bound after the lane EBRs because the lane 3 band is the
tightest. In the proximity variant it has three EBR sites left once the
lane's delay lines and twiddle table are placed, and a table RAM bound ahead
of them would take the site nearest the first butterfly. The placement of
each lane's own EBRs is therefore the same as without the calibration. A
table RAM lies 12 tiles from its nearest correction multiplier in every lane
of the forward variant, and 13 tiles in lanes 1 and 3 of the proximity
variant, where a twiddle table or delay line holds the nearest site.

The EBR sites of each band after these bindings are listed below, with the
lane's own EBRs and the sites left free in the forward (fwd) and proximity
(prox) variants. The shell figures are those of the lock (section 16.5).
The engine's EBRs outside the lanes (window, accumulator and gather RAMs,
the correction ROM and the phasor ROM of the table build) are left to the
placer and take free sites inside or outside the bands.

=====  =====  =====  =========  ==========  =====  =========  ==========
Band   Sites  Shell  Lane fwd   Lane prox   Table  Free fwd   Free prox
=====  =====  =====  =========  ==========  =====  =========  ==========
0      24     14     1          3           1      8          6
1      24     14     1          3           1      8          6
2      24     17     1          3           1      5          3
3      20     14     1          3           1      4          2
4      24     15     1          3           1      7          5
5      24     13     1          3           1      9          7
6      24     13     1          3           1      9          7
7      24     12     1          3           1      10         8
=====  =====  =====  =========  ==========  =====  =========  ==========

The cube EBRs and the lane multipliers have the same names in both variants
and are shell and engine cells respectively. The lane EBRs and table RAMs
belong to the engine.

16.4 Shell lock
---------------

The shell placement is the committed file ``constraints/shell_lock.txt``. It
is written only by ``make shell-lock``, which places the forward variant on
the committed seed (1), placement only, with the blocks of section 16.3
bound, and takes from it every shell cell's canonical name, type, BEL and a
digest of its parameters. Its header names the commit of the placed netlist.
A shell cell is every placed cell that does not come from the engine
netlist, the I/O cells, clock buffers and PLLs included. The packer's two
constant drivers belong to neither part and are not locked.

A revised shell keeps the placement of the lock before it. With
``SHELL_PRIOR_COMMIT`` naming the commit of that lock, ``flow/shell_prior.py``
matches each cell of the revised shell to a cell of that commit's packed
shell. Cells are matched first by canonical name and type, and a name match
is dropped when the two cells share fewer than half their neighbours, because
Yosys names a LUT after a net and a small change renames cells in blocks that
did not change. The remaining cells are then matched round by round by their
connections. The placement binds every matched cell where the earlier lock
had it, and only the cells without a match are placed afresh.

The placement is then repaired before the lock is written. A cell's box is
the smallest box of tiles that holds the shell cells it is wired to over nets
of at most 32 pins, clock pins left out, and a flip-flop and the LUT on its
DI input share one box. A shell cell more than 8 tiles (columns plus rows)
outside its box lengthens every path through it. Such cells are moved, in up
to four rounds, into the free slot nearest the middle of their box in which
the slice stays valid, widened by 3 and then 6 tiles when the box is full. A
single cell without such a slot may swap with a cell of its kind that the
swap keeps within 8 tiles of its own box. The lock is written only when the
detour check of section 16.8 passes.

The present lock holds 21,169 cells, placed from commit c91b323 with the
lock of commit c25ae97 carried over. Of its cells, 15,979 were matched
(7,765 by name and 8,214 by their connections) and 13,705 bound where the
earlier lock had them, and the repair then moved 206 cells. No shell cell
lies more than 8 tiles outside its box. The lock before it had 772 such
cells and the one before that 205.

Every place and route run (``make pnr``, ``make release-pnr`` and
``make release``, both variants, every seed) binds each shell cell to its
locked BEL before placement and never rewrites the lock. After routing, the
lock check compares the run's shell cells with the lock and fails on any
difference of type, parameters or BEL, and on a cell that is missing from
either side. The shell comparison compares the two variants of a seed in the
same way, with the parameters in full. An engine that keeps the boundary
rule of section 16.6 keeps the lock. A change to the shell netlist makes the
binding stop or the lock check fail, and the lock must then be made again
with ``make shell-lock`` and the release runs repeated.

After placement and before routing, every run repairs the cells that the
placer left astray (``flow/detour_repair.py``). First a block RAM more than
16 tiles from the median tile of its neighbours is moved to the free block
RAM site nearest that tile, when that site is at least 8 tiles nearer. Block
RAM sites lie in four rows, so the box rule does not fit them, and a RAM
left between two groups of its neighbours lies inside their box however
long its nets are. Then each flip-flop straight behind a block RAM output
without the RAM's output register is moved within 5 columns and rows of the
RAM, because the 4.07 to 4.26 ns clock to output leaves 2.4 ns of routing at
the out-of-context target of 150 MHz. Last, every slice cell more than 8
tiles outside the box of all the cells it is wired to is moved into it, as
in the lock's repair. Cells bound by the lock or the
floorplan, carry chains and LUT RAM stay where they are, so on the device
only engine cells move. The out-of-context runs of ``make ooc`` repair every
cell of their unit in the same way.

The lock names cells as the placed netlist does, except that the packer's
carry feed cells, whose numbering depends on the whole netlist, are named
after the nearest netlist cell on their carry chain and their distance from
it. A carry chain is locked whole or not at all.

16.5 Shell as placed
--------------------

The extent of each shell block in the present lock is listed below, with
the blocks named by their hierarchy (link receiver, FIFO and scheduler;
cube partition of lane ℓ; cube writer and read select as the hub; Ethernet;
output buffers; control and every other top-level cell; the I/O cells and
I/O registers, and the clock buffers, PLLs and edge clock cells, by type).

==========  ==========  ========  ======  =====  =====  ===
Block       Columns     Rows      Cells   LUT4   FF     EBR
==========  ==========  ========  ======  =====  =====  ===
link        9 – 111     38 – 93   6,058   3,016  3,038  4
lane 0      5 – 27      42 – 83   658     152    494    12
lane 1      16 – 35     39 – 84   658     152    494    12
lane 2      30 – 43     37 – 85   658     152    494    12
lane 3      41 – 56     38 – 87   658     152    494    12
lane 4      59 – 69     41 – 86   658     152    494    12
lane 5      67 – 84     39 – 86   658     152    494    12
lane 6      82 – 97     41 – 86   658     152    494    12
lane 7      87 – 111    43 – 85   658     152    494    12
hub         21 – 107    31 – 93   1,208   416    792    0
ethernet    37 – 124    23 – 93   2,792   1,478  1,314  0
buffers     15 – 98     22 – 89   1,130   310    805    15
control     27 – 123    20 – 93   4,660   2,388  2,272  0
I/O         0 – 126     0 – 95    46      0      0      0
clocks      0 – 125     0 – 94    11      0      0      0
==========  ==========  ========  ======  =====  =====  ===

The shell lies mostly in rows 17 to 93 of the die, beside the bank 8 SPI
pins. The link block spreads from the bank 6 pins on the left edge
across most of the die's width, and the Ethernet block lies towards the bank
2 and 3 pins on the right. Each cube partition lies around its own lane's
EBRs, within a few columns of its band. The shell's share of each band
is listed below.

=====  ================  =====  ===
Band   LUT4 / sites      FF     EBR
=====  ================  =====  ===
0      562 / 9,520       796    14
1      1,464 / 9,520     2,084  14
2      1,091 / 8,840     1,758  17
3      1,004 / 8,160     1,535  14
4      719 / 9,520       1,027  15
5      1,166 / 8,840     1,498  13
6      1,814 / 9,520     2,099  13
7      705 / 8,840       964    12
=====  ================  =====  ===

The engine may use every site that the lock leaves free, in every band and
outside them. The one exclusion is given in section 16.6, and the engine's
boundary registers are bound by the rule of section 16.7. The figures are
written by ``flow/floorplan.py --lock``. The placement of the forward
variant on the committed seed is shown below (generated by
``flow/placement_png.py`` from a run of the present lock, ``runs/release-9``).

.. image:: floorplan_forward.png

16.6 Shell boundary
-------------------

The packer pairs a LUT with the first flip-flop on its output that it meets,
and a constant with the first flip-flop on the constant net, and the order
depends on the whole netlist. Without care a shell flip-flop would be packed
with its D-input LUT in one variant and reached through M in the other,
which changes its ``SD`` parameter and leaves a locked flip-flop without its
dedicated path. The packer also drives every tied pin that a cell's
configuration cannot set from one constant LUT, and that net's sinks across
the die stalled the router (``runs/congestion-1``). Before packing,
therefore:

* each flip-flop with a constant D input gets a tie LUT of its own, and so
  do each multiplier with tied control pins and each carry chain with a
  constant carry-in (88 flip-flops and 1,326 pins in the forward variant),
  and
* each shell flip-flop on a LUT shared with other shell flip-flops gets a copy
  of that LUT, the first by name keeping the original (40 copies).

The packer would also carry engine logic into shell cells at the boundary.
It folds an engine output that is constant into the shell LUTs it feeds,
gives a shell flip-flop with a constant input a tie LUT, and packs an engine
LUT that drives only a shell flip-flop into that flip-flop's slice, which
sets its ``SD`` parameter. In release 1.1 the shell's read multiplexer held
engine read data bits folded in as constants, and the buffer write enables
came through an engine LUT, so an engine that drove them from registers
failed the lock check on 12 cells (``runs/pnr-7``). A register at the shell's
input is not enough by itself, so the boundary is a rule for both sides.

* Every engine output port is driven by a kept engine flip-flop, with no LUT
  and no constant on the net. The engine's read data bits that no register
  source drives start at 1, so that synthesis keeps their flip-flops.
* In the shell, an engine output net reaches only the data inputs of shell
  flip-flops, whose clock enables and set/resets come from shell nets. Each
  shell block that receives an engine output takes it into a plain register
  with no enable, reset by the proc reset or not at all.
* Every shell signal into the engine comes from a shell flip-flop whose
  output drives engine cells only. The scheduler therefore keeps one copy of
  the FILL and pass pulses for the engine and one for the shell.
* ``proc_clk``, ``proc_rst`` and ``cfg_rst`` are the only nets that both
  sides share.

The input registers of the shell are listed below. The geometry crosses into
the link and eth_tx domains as a static crossing (section 12).

=======================================  ===========================  ======  ==========
Engine outputs                           Shell block                  Clock   Reset
=======================================  ===========================  ======  ==========
``pass_done``                            scheduler                    proc    proc reset
``cell_count``, ``sat_count``, ``N_c``   scheduler                    proc    none
``cube_raddr``                           cube, one copy per lane      proc    none
``cube_we``                              cube writer                  proc    proc reset
``cube_waddr``, ``cube_wdata``           cube writer                  proc    none
map, cell list and cell-vector ports     output buffers               proc    none
``reg_done``                             proc register page           proc    proc reset
``reg_rdata``, ``reg_error``             proc register page           proc    none
``VARIANT``, ``N_tx``, ``N_d``, ``N_r``  ctrl, ``GEOMETRY`` register  proc    none
``N_tx``, ``N_r``, ``N_c``               link receiver                link    none
``VARIANT``, ``N_tx``, ``N_r N_d``       datagram framer              eth_tx  none
=======================================  ===========================  ======  ==========

The input stage leaves the timing that the engine depends on unchanged. The
cube's read latency stays at 4 cycles because the lane's address copy is the
input register, and ``PASS_CYCLES`` keeps its value because the pass timer
starts one count lower. An engine write reaches the EBR one cycle later (section 6), so the
cube writer passes engine writes from the second cycle after ``pass_start``.
A register window access is answered one proc cycle later than before, well
within the SPI frame's turnaround.

The boundary check (``flow/boundary_check.py``) reads a linked netlist and
finds every net with a cell of the engine on one side and a shell cell on
the other, and every bit of an engine port. It fails on an engine port bit
tied to a constant, on an engine output net driven by anything but an engine
flip-flop or reaching any shell pin but a flip-flop's data input, on a shell
flip-flop behind such a net whose clock, clock enable or set/reset is driven
by the engine, and on a shell signal into the engine that is not the output
of a shell flip-flop or also feeds a shell cell. The shared nets are named
in its report with their sinks on each side, and a shared net that is
missing or driven by the engine fails. ``make synth`` runs it on the linked
netlist of each variant, ``make ci-pack`` on both variants and the stub, and
every place and route run needs it.

The engine stub (``flow/engine_stub.sv``, outside ``rtl/engine.f``) has the
engine's ports. Each output is a kept register that loads a fixed value at a
reset and starts at its complement: geometry 3, 1, 16, 32, 16 and 512, which
neither variant has, a write enable of 1 and alternate ones and zeros in
every other field. Each input ends in a kept register. The stub is
synthesized and linked with the shell like a variant. ``make ci-pack`` packs
the forward, proximity and stub netlists as a place and route run does,
with the pre-pack step, the packer and the pre-place step that binds every
shell cell to the committed lock, and compares every packed shell cell's
name, type, BEL and parameters across the three. nextpnr runs the pre-place
hook only before placement, so ``flow/locked_pack.py`` runs the packer
between the two floorplan steps and records each bound cell's BEL. Bound to
a lock written from the present shell, all 20,886 shell cells agree across
the three. The release 1.1 shell, bound to its own lock, differs between
the forward variant and the stub in 12 cells, the nine read multiplexer LUTs
and the three write enable flip-flops above (``runs/boundary-1``).

Engine LUT RAMs are kept out of every tile whose
SLICEC holds a bound flip-flop on M, on the assumption that the RAMW takes
SLICEC's M inputs and that nextpnr's slice check does not reject that pair.
The hazard is not shown: the forward run of ``runs/pnr-4`` has 30 tiles with
an engine RAMW beside an engine SLICEC flip-flop on M, and it routed and
packed.

16.7 Boundary registers
-----------------------

Each engine output reaches the M input of a shell input register straight
from an engine flip-flop (section 16.6), so the hold slack of that path is
the flip-flop's clock to Q delay and the route, less the hold time. The hold
figure of record takes the primary clock skew of 0.500 ns between any two
cells except two flip-flops of one slice tile on the same clock edge, which
share one clock arrival. The terms of the release 1.3 SDFs are listed
below, the least figure of each delay and the greatest of the hold time.

=======================================  ========
Term                                     ns
=======================================  ========
Clock to Q                               0.329
M hold time                              0.231
Q to M route inside one tile             0.261
Primary clock skew between tiles         0.500
=======================================  ========

A pair in one tile therefore has 0.329 + 0.261 − 0.231 = 0.359 ns of
slack, and a pair in two tiles needs a route of at least 0.231 + 0.500 −
0.329 = 0.402 ns. The least routed Q to M delay between flip-flops of the
eight release 1.3 runs is listed below by the columns (across) and rows
(down) between their tiles.

====  =====  =====  =====  =====  =====  =====
Rows  0      1      2      3      4      5
====  =====  =====  =====  =====  =====  =====
0     0.261  0.304  0.308  0.473  0.480  0.504
1     0.434  0.470  0.473  0.587  0.645  0.659
2     0.439  0.484  0.484  0.587  0.644  0.690
3     0.612  0.509  0.519  0.683  0.691  0.724
====  =====  =====  =====  =====  =====  =====

A neighbour one or two columns away in the same row is reached in 0.304 ns,
and every one of the 65 boundary misses of those runs (worst −0.098 ns)
was such a pair. No route that spans more than two columns or more than two
rows took less than 0.473 ns. The pre-place step of ``flow/floorplan.py``
therefore binds every engine flip-flop that drives a shell flip-flop before
placement, once the shell is bound:

* to a free flip-flop site in the tile of the shell flip-flop it drives, when
  all of them share one tile and nextpnr accepts the tile with it (one
  clock and one set/reset net per tile, one clock enable per slice), or
* to the nearest valid site more than two columns or rows from each shell
  flip-flop it drives, nearest by the largest distance in columns plus rows.

A flip-flop that the packer paired with its D-input LUT takes the LUT site
of its own slot. A boundary register fed by a carry chain stops the step,
because a chain cannot be bound in part. The hold slack with the skew is
then at least 0.359 ns in a tile and 0.329 + 0.473 − 0.231 − 0.500 =
0.071 ns elsewhere. The 0.473 ns bound is the least route seen in those
runs, not a device figure, so ``make boundary-hold`` lists every boundary
path of the routed runs with this model and fails on a miss. In the
forward variant 600 registers are bound, 381 of them in their shell
flip-flop's tile, and in the proximity variant 601, 382 of them in the tile.

The shell registers into the engine are not placed by this rule. Their
paths can pass engine logic, and ``make boundary-hold`` lists them as
figures only. None of them missed in the release 1.3 runs, the worst at
0.032 ns on a route of 0.434 ns to a flip-flop one row away.

The proc reset register of the shell is bound by the lock (at X92/Y88),
and the engine takes the reset on the LSR pins of its registers, directly or
through one LUT (639 forward and 669 proximity registers in ``runs/release-9``).
Left to the placer, the engine's output slot registers can lie beside the
Ethernet buffers about 157 tiles from the reset register, where the reset
takes about 7.3 ns of routing and leaves less setup slack than the assumed
skew (section 18). The pre-place step therefore
keeps every unbound engine register on the reset, and the LUT in front of
it, within 140 tiles (columns plus rows) of the reset register, which leaves
out a corner of about 40 tiles on each side. The floorplan check fails a
register beyond that reach.

16.8 Checks
-----------

The checks of the floorplan and the boundary are listed below. Each fails on
a missing or unreadable input. The first three run on every place and route
run. The boundary check runs in CI and before every place and route run, and
the stub comparison runs in CI. The detour check runs in ``make shell-lock``
and in CI on the committed lock. The boundary hold runs only when
``make boundary-hold`` is called, on the release runs or the runs named in
``BOUNDARY_RUNS``.

=====================  ======================================================
Check                  Fails when
=====================  ======================================================
Lock check             a shell cell of the run differs from the lock in type,
                       parameters or BEL, or is missing from either side
Shell comparison       a shell cell of the two variants of a seed differs in
                       name, type, any parameter or BEL, or is missing from
                       either
Floorplan check        a cube EBR, lane EBR, table RAM or lane multiplier
                       lies outside its band, a lane has no table RAM or more
                       than one, a table RAM lies more than 16 tiles
                       (columns plus rows) from the nearest correction
                       multiplier of its lane, or an engine flip-flop lies
                       within two columns and two rows of a shell flip-flop
                       it drives, outside that flip-flop's tile
Boundary check         a linked netlist breaks the rule of section 16.6
Stub comparison        a packed shell cell of the forward, proximity and stub
                       netlists, bound to the lock, differs in name, type,
                       any parameter or BEL, or is missing from one of them
Boundary hold          an engine output path of a routed run misses hold
                       with the skew between tiles (section 16.7), or a run
                       has no such path
Detour check           a shell cell of the lock run lies more than 8 tiles
                       outside the box of its shell neighbours, unless the
                       repair found no valid slot nearer its box
=====================  ======================================================
