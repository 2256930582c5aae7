Interface specification
=======================

The motion decision unit (``mdu``) receives, for every frame-picture
macroblock of one interlaced 4:2:2 program, a search window of both
reference fields, the current macroblock and a center hint. It searches both
fields at integer pel around the hint, builds frame costs from the field
SADs, optionally evaluates dual-prime, and returns one 128-bit decision
record per macroblock. Everything a testbench needs to predict the records
bit for bit is given here. Where an outcome is left free, this document says
so.

Ports
-----

Every port belongs to one clock. Inputs go straight into a flip-flop and
outputs come straight from one, except ``dec_ready``, which enables the
output register stage directly.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 140 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     - 
     - APB clock, 50 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``win_valid``, ``win_data``, ``win_ready``
     - in, in, out
     - 1, 64, 1
     - clk
     - window fill
   * - ``cur_valid``, ``cur_data``, ``cur_ready``
     - in, in, out
     - 1, 64, 1
     - clk
     - current macroblock
   * - ``hint_valid``, ``hint_data``, ``hint_ready``
     - in, in, out
     - 1, 32, 1
     - clk
     - center hint
   * - ``dec_valid``, ``dec_data``, ``dec_ready``
     - out, out, in
     - 1, 128, 1
     - clk
     - decision record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - pclk
     - APB3 data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - pclk
     - APB3 response
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - 
     - scan shift enable and test mode; both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9 each
     - 
     - scan chains 0 to 7 on ``clk``, chain 8 on ``pclk``

Handshakes
----------

The three input interfaces and the record interface use valid and ready. A
word moves on a rising ``clk`` edge where valid and ready are both high. A
source must not make valid depend on ready, and must hold valid and data
stable while valid is high and ready is low. Ready may be low for any number
of cycles. The unit holds ``dec_valid`` and ``dec_data`` stable until
``dec_ready`` takes the record.

The n-th window, the n-th current macroblock and the n-th hint since the
core reset belong to the n-th macroblock, and its record is the n-th record.
The three input streams are independent of each other. The unit takes two
windows and two current macroblocks, each with up to two words more, and two
hints ahead of the search, whatever the other streams do.

Formats
-------

Pels are unsigned 8-bit luma samples. In every 64-bit word, pel ``i`` of
the word (``i`` from 0 to 7) lies in bits ``8i+7:8i``.

Window fill
~~~~~~~~~~~

A window is 192 words: field top first, then field bottom. Each field is
16 lines of 6 words, line 0 first, word 0 first. Word ``w`` of line ``y``
holds window pels ``x = 8w`` to ``8w + 7``.

For the macroblock in column ``c`` and row ``r`` with hint vector
(``hx``, ``hy``), window pel (``x``, ``y``) of field ``f`` is the pel at
column ``16c + hx - 16 + x`` and field line ``8r + hy - 4 + y`` of reference
field ``f``. The unit reads only what the window holds. Pels that the
source places outside the reference picture (for example repeated edge pels)
are never used by a valid candidate.

Current macroblock
~~~~~~~~~~~~~~~~~~

A current macroblock is 32 words, frame line 0 first, two words a line (pels
0 to 7, then 8 to 15). Frame line ``2j`` is line ``j`` of the top field and
frame line ``2j + 1`` is line ``j`` of the bottom field.

Hint
~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``hx``
     - horizontal center, signed, in pels
   * - 17:10
     - ``hy``
     - vertical center, signed, in field lines (applies to both fields)
   * - 18
     - ``slice_start``
     - the macroblock starts a slice: predictors are cleared before its first cost
   * - 19
     - ``picture_start``
     - the macroblock is the first of a picture: position (0, 0), and a pending configuration is applied
   * - 20
     - ``dual_prime``
     - evaluate dual-prime (a P picture with no B pictures)
   * - 21
     - ``top_field_first``
     - field order of the picture, selects the dual-prime scale factors
   * - 22
     - ``frame_only``
     - the picture uses frame prediction only (``frame_pred_frame_dct`` set):
       the decision takes frame or none. Read in revisions 6 and 7, reserved
       and ignored in the others
   * - 31:23
     - reserved
     - ignored

Decision record
~~~~~~~~~~~~~~~

Vectors are in half-pel units, signed two's complement. A frame vector's
vertical component is in frame half-lines, a field or dual-prime vector's in
field half-lines. Offsets are the search offsets from the hint, in pels and
lines.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - frame mode
     - field mode
     - dual-prime mode
   * - 1:0
     - ``mode``
     - 0
     - 1
     - 2
   * - 13:2
     - ``v0x``
     - frame vector
     - top field vector
     - base vector
   * - 25:14
     - ``v0y``
     - frame vector
     - top field vector
     - base vector
   * - 26
     - ``sel0``
     - 0
     - reference field of the top field vector (0 top, 1 bottom)
     - 0
   * - 38:27
     - ``v1x``
     - 0
     - bottom field vector
     - 0
   * - 50:39
     - ``v1y``
     - 0
     - bottom field vector
     - 0
   * - 51
     - ``sel1``
     - 0
     - reference field of the bottom field vector
     - 0
   * - 53:52
     - ``dmx``
     - 0
     - 0
     - horizontal differential, -1 to 1
   * - 55:54
     - ``dmy``
     - 0
     - 0
     - vertical differential, -1 to 1
   * - 72:56
     - ``frame_cost``
     - best frame cost
     - same
     - same
   * - 89:73
     - ``field_cost``
     - best top plus best bottom field cost
     - same
     - same
   * - 106:90
     - ``dp_cost``
     - best dual-prime cost
     - same
     - same
   * - 112:107
     - ``off0x``
     - frame offset ``dx``
     - top field ``dx``
     - base ``dx``
   * - 117:113
     - ``off0y``
     - frame offset in frame lines (-8 to 8)
     - top field ``dy``
     - base ``dy`` in field lines
   * - 123:118
     - ``off1x``
     - 0
     - bottom field ``dx``
     - 0
   * - 127:124
     - ``off1y``
     - 0
     - bottom field ``dy``
     - 0

A cost field holds 131071 (all ones) when its mode has no valid candidate,
and ``dp_cost`` also when dual-prime is not evaluated. Mode 3 means that no
mode has a valid candidate, or, with ``frame_only`` set, that frame has none.
Its vector, select, differential and offset fields are then 0.

Search
------

Candidates
~~~~~~~~~~

A field candidate pairs a current field ``F`` with a reference field ``R``
at offset (``dx``, ``dy``), ``dx`` from -16 to 16 and ``dy`` from -4 to 4.
Its SAD is the sum over the 16 x 8 pels (``i``, ``j``) of ``F`` of
``|cur_F(i, j) - win_R(i + 16 + dx, j + 4 + dy)|``. Its vector is
(``2(hx + dx)``, ``2(hy + dy)``).

A frame candidate at offset (``dx``, ``fy``), ``fy`` from -8 to 8, has the
vector (``2(hx + dx)``, ``2(2hy + fy)``). For ``fy = 2k`` its SAD is
SAD(top, top, ``dx``, ``k``) + SAD(bottom, bottom, ``dx``, ``k``). For
``fy = 2k + 1`` it is SAD(top, bottom, ``dx``, ``k``) + SAD(bottom, top,
``dx``, ``k + 1``).

The order of evaluation decides ties. Field candidates of the top field come
with reference field top, then bottom; those of the bottom field with top,
then bottom. Within one reference field ``dy`` runs from -4 to 4 and, within
one ``dy``, ``dx`` from -16 to 16. Frame candidates come with the odd
``fy`` (-7 to 7, ascending) first and then the even ones (-8 to 8), with
``dx`` ascending within each ``fy``.

Motion-code bits
~~~~~~~~~~~~~~~~

For a vector difference ``d`` in half-pels and an ``f_code`` ``fc``, let
``s = fc - 1`` and ``f = 2^s``. ``d`` is first wrapped modulo ``32f`` into
``-16f`` to ``16f - 1``. Then ``bits(d) = 1`` for
``d = 0``, and otherwise ``m = ((|d| - 1) >> s) + 1`` and
``bits(d) = L(m) + s`` with the motion_code lengths of ISO/IEC 13818-2
table B.10:

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
m      1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16
L(m)   3   4   5   7   8   8   8   10  10  10  11  11  11  11  11  11
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Predictors
~~~~~~~~~~

The unit keeps two predictors, ``P0`` and ``P1``, each a horizontal and a
vertical half-pel value in frame units. ``a >>> 1`` below is an arithmetic
shift (rounding towards minus infinity).

.. list-table::
   :header-rows: 1

   * - candidate
     - bits
   * - frame (``vx``, ``vy``)
     - ``bits_h(vx - P0x) + bits_v(vy - P0y)``
   * - top field (``vx``, ``vy``)
     - ``bits_h(vx - P0x) + bits_v(vy - (P0y >>> 1)) + 1``
   * - bottom field (``vx``, ``vy``)
     - ``bits_h(vx - P1x) + bits_v(vy - (P1y >>> 1)) + 1``
   * - dual-prime, base (``vx``, ``vy``) in field units
     - ``bits_h(vx - P0x) + bits_v(vy - (P0y >>> 1)) + b(dmx) + b(dmy)``,
       with ``b(0) = 1`` and ``b(±1) = 2``

``bits_h`` uses the horizontal ``f_code`` and ``bits_v`` the vertical one.
The added 1 of a field vector is its field select bit.

After the decision the predictors become:

.. list-table::
   :header-rows: 1

   * - mode
     - ``P0``
     - ``P1``
   * - frame
     - frame vector
     - frame vector
   * - field
     - top vector, vertical times 2
     - bottom vector, vertical times 2
   * - dual-prime
     - base vector, vertical times 2
     - base vector, vertical times 2
   * - none
     - 0
     - 0

Both predictors are 0 after a core reset and are cleared before the first
cost of a macroblock whose hint has ``slice_start``.

Costs and validity
~~~~~~~~~~~~~~~~~~

A cost is ``SAD + lambda * bits``. A candidate is valid when every vector
component lies in ``-16f`` to ``16f - 1`` half-pels for its ``f_code``
(field units for field and dual-prime vectors) and when every pel it
predicts from lies inside the reference picture. The picture is ``16W`` pels
wide and ``8H`` lines a field, with ``W`` and ``H`` from the PICTURE
register, and the macroblock's column ``c`` and row ``r`` count from the last
``picture_start`` (and from reset) in raster order: ``c`` steps up to
``W - 1`` and then returns to 0 with ``r`` plus 1. ``r`` wraps from 127 to
0.

* A field candidate is inside when ``0 <= 16c + hx + dx`` and
  ``16c + hx + dx + 15 <= 16W - 1``, and ``0 <= 8r + hy + dy`` and
  ``8r + hy + dy + 7 <= 8H - 1``.
* A frame candidate is inside when the same horizontal rule holds and
  ``0 <= 16r + 2hy + fy`` and ``16r + 2hy + fy + 15 <= 16H - 1``.

Trackers
~~~~~~~~

Five trackers each keep the lowest valid cost seen in the macroblock and its
candidate. In the base revision a later candidate replaces the held one only
with a strictly lower cost, so on equal cost the earlier one stays. In the
ECO revision a later candidate also replaces the held one when its cost is
equal and its bits are fewer, so on equal cost the candidate with fewer bits
is kept, and on equal cost and bits the earlier one. The same order decides
between the lanes of one group, since a group's candidates also arrive in
the order of evaluation.

.. list-table::
   :header-rows: 1

   * - tracker
     - candidates
     - cost
   * - top field
     - top current field against both reference fields
     - top field bits
   * - bottom field
     - bottom current field against both reference fields
     - bottom field bits
   * - frame
     - all frame candidates
     - frame bits
   * - same parity
     - frame candidates with even ``fy = 2k``, as base (``dx``, ``k``)
     - frame SAD plus ``lambda`` times the dual-prime base bits, without ``b(dmx) + b(dmy)``
   * - dual-prime
     - the nine differentials, ``dmy`` from -1 to 1 and ``dmx`` from -1 to 1 within each
     - dual-prime bits

A same-parity candidate is valid when its frame candidate is inside the
picture and its field-unit vector (``2(hx + dx)``, ``2(hy + k)``) is in
range.

The bits that break a tie in the ECO revision are those of the tracker's
cost column: field bits with the field select bit for the two field
trackers, frame bits for the frame tracker, the dual-prime base bits for the
same-parity tracker, and ``b(dmx) + b(dmy)`` for the dual-prime tracker (its
base bits are the same for all nine differentials).

Dual-prime
~~~~~~~~~~

Dual-prime is evaluated when the hint has ``dual_prime`` and the same-parity
tracker holds a valid candidate, whose offset (``bx``, ``by``) gives the base
vector ``a = (hx + bx, hy + by)`` in pels and field lines. The opposite-parity
vector of each field, in half-pels and field half-lines, is:

.. list-table::
   :header-rows: 1

   * - ``top_field_first``
     - top field, from the bottom reference field
     - bottom field, from the top reference field
   * - 1
     - (``ax + dmx``, ``ay + dmy - 1``)
     - (``3ax + dmx``, ``3ay + dmy + 1``)
   * - 0
     - (``3ax + dmx``, ``3ay + dmy - 1``)
     - (``ax + dmx``, ``ay + dmy + 1``)

These follow the dual-prime arithmetic of ISO/IEC 13818-2 for frame pictures
with an integer-pel base vector. For pel (``i``, ``j``) of current field
``F``, let ``s`` be the same-parity pel ``win_F(i + 16 + bx, j + 4 + by)``
and ``o`` the opposite-parity prediction at half-pel window position
``(2(i + 16 - hx) + ox, 2(j + 4 - hy) + oy)``. With ``x0`` and ``y0`` the
positions halved and rounded down and A, B, C, D the pels at (``x0``,
``y0``), (``x0 + 1``, ``y0``), (``x0``, ``y0 + 1``), (``x0 + 1``,
``y0 + 1``) of the opposite reference field, ``o`` is A, ``(A + B + 1) >> 1``,
``(A + C + 1) >> 1`` or ``(A + B + C + D + 2) >> 2`` as the horizontal, the
vertical or both positions are odd. The prediction is ``(s + o + 1) >> 1``,
and the differential's SAD is the sum of ``|cur - prediction|`` over both
fields (256 pels).

A differential is valid when, for both fields, the opposite-parity region
with its interpolation column and line lies inside the window and inside the
picture: window columns from ``16 - hx + floor(ox/2)`` to that plus
``15 + (ox & 1)`` within 0 to 47, window lines from
``4 - hy + floor(oy/2)`` to that plus ``7 + (oy & 1)`` within 0 to 15, and
the same region in picture coordinates (column ``16c + floor(ox/2)``, line
``8r + floor(oy/2)``) inside the picture.

With a zero hint, all nine differentials are valid exactly for
``|bx| <= 10`` and ``-2 <= by <= 2``, in both field orders. Because the
opposite vector scales the whole vector, a hint far from zero soon leaves
the window, and dual-prime is then invalid.

Decision
~~~~~~~~

The field cost is the top tracker's cost plus the bottom tracker's, valid
only when both hold a candidate. The unit chooses frame when its cost is no
higher than the field and dual-prime costs, otherwise field when its cost is
no higher than the dual-prime cost, otherwise dual-prime. A mode without a
valid candidate counts as all ones, and when all three are all ones the mode
is none (3).

In revisions 6 and 7, a macroblock whose hint has ``frame_only`` set takes frame
whenever the frame tracker holds a valid candidate, and none (3) otherwise,
whatever the field and dual-prime costs. The search, the trackers and the
three cost fields of the record are as without the bit, so the record still
reports the field and dual-prime costs that were found, and the predictors
follow the chosen mode. Sources clear ``dual_prime`` in such pictures. Where
both bits are set, dual-prime is still searched, with its cycles, and never
chosen. A valid frame cost is at most 256 x 255 + 255 x 36 = 74,460.

Registers
---------

The register file lives in the APB domain. Every access completes in one
access phase (``apb_pready`` is high in each access phase and low in reset).
The APB logic leaves reset two ``pclk`` edges after ``presetn`` rises, so an
access that starts earlier waits, with ``apb_pready`` low, until then.
An access to an address outside the table ends with ``apb_pslverr`` and reads
0. Writes to the read-only registers are ignored without error.
``apb_prdata`` is 0 in every cycle other than the access phase of a read.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x000
     - ID
     - 31:0
     - RO
     - 0x4D445501 to 0x4D445507
     - block identity and revision. Bits 2:0 are the revision field: 1 in
       the base revision, 2 in the second stepping from release 1.1, 3 in
       the third stepping, 4 in the fourth (160 MHz) stepping, 5 in the
       fifth (area recovery) stepping, 6 in change 4 on the fifth
       stepping (``frame_only``) and 7 in the sixth stepping (memory test)
   * - 0x004
     - SEARCH
     - 7:0
     - RW
     - 4
     - ``lambda``
   * - 
     - 
     - 10:8
     - RW
     - 3
     - horizontal ``f_code`` minus 1
   * - 
     - 
     - 14:12
     - RW
     - 3
     - vertical ``f_code`` minus 1
   * - 0x008
     - PICTURE
     - 6:0
     - RW
     - 45
     - ``W``, picture width in macroblocks
   * - 
     - 
     - 14:8
     - RW
     - 36
     - ``H``, picture height in macroblock rows
   * - 0x00C
     - STATUS
     - 15:0
     - RO
     - 0
     - records taken since the core reset, modulo 65,536, as last reported by the core
   * - 
     - 
     - 16
     - RO
     - 0
     - core out of reset
   * - 
     - 
     - 17
     - RO
     - 0
     - core holds a configuration, as last reported by the core
   * - 
     - 
     - 18
     - RO
     - 0
     - configuration update pending: set by a write to SEARCH or PICTURE, cleared when a transfer that started after the last such write completes

Bits not listed read 0. In the base revision bit 19 of STATUS reads 0 and
writes to STATUS are ignored. In the ECO revision it is the boundary bit:

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x00C
     - STATUS
     - 19
     - W1C
     - 0
     - boundary: set when a status report carries a boundary event; a write
       with bit 19 high clears it, other bits of the write are ignored

In revision 7 the register file adds the memory test register. The
address is unmapped in the other revisions.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - meaning
   * - 0x010
     - MBIST
     - 0
     - W, RO
     - 0
     - request: a write with bit 0 high requests a memory test; reads 1
       while the request waits to be carried to the core
   * - 
     - 
     - 1
     - RO
     - 0
     - running, as last reported by the core
   * - 
     - 
     - 2
     - RO
     - 0
     - done: a test has run to its end since the core reset and since the
       last test was taken, as last reported by the core
   * - 
     - 
     - 3
     - RO
     - 0
     - refused: the last request that reached the core was refused, as last
       reported by the core
   * - 
     - 
     - 26:16
     - RO
     - 0
     - fail flags, one for each macro, as last reported by the core (table
       below)

A write with bit 0 low is ignored. The fail flags are sticky while a test
runs and hold their values after it until the next test is taken or the
core is reset.

.. list-table::
   :header-rows: 1

   * - bit
     - macro instance
     - group
   * - 16
     - ``u_search.u_window.u_bank0_top``
     - 0
   * - 17
     - ``u_search.u_window.u_bank0_bottom``
     - 1
   * - 18
     - ``u_search.u_window.u_bank1_top``
     - 2
   * - 19
     - ``u_search.u_window.u_bank1_bottom``
     - 3
   * - 20
     - ``u_search.u_window.u_bank2_top``
     - 0
   * - 21
     - ``u_search.u_window.u_bank2_bottom``
     - 1
   * - 22
     - ``u_search.u_window.u_bank3_top``
     - 2
   * - 23
     - ``u_search.u_window.u_bank3_bottom``
     - 3
   * - 24
     - ``u_search.u_current.u_buffer0``
     - 0
   * - 25
     - ``u_search.u_current.u_buffer1``
     - 1
   * - 26
     - ``u_search.u_combine.u_hold``
     - every address

Window boundary
---------------

A record lies on the window boundary when its mode is frame, field or
dual-prime and one of its offsets is at the end of the search range:

.. list-table::
   :header-rows: 1

   * - mode
     - on the boundary when
   * - frame
     - ``off0x`` is -16 or 16, or ``off0y`` is -8 or 8
   * - field
     - ``off0x`` or ``off1x`` is -16 or 16, or ``off0y`` or ``off1y`` is -4
       or 4
   * - dual-prime
     - the base offset ``off0x`` is -16 or 16, or ``off0y`` is -4 or 4
   * - none
     - never

The rule reads the offsets from the hint, not the picture. Where a picture
edge or the ``f_code`` range clips the search, a vector at the clipped end is
not on the boundary unless its offset is also at the end of the window.

In the ECO revision every record taken at the port (``dec_valid`` and
``dec_ready`` high) that lies on the window boundary is a boundary event.
The core holds one pending event flag. An event sets it, and the core copies
it into the next status report when that report is loaded, clearing it in
the same cycle unless another event arrives in that cycle. The report that
first counts a record in bits 15 to 0 therefore also carries its event. A
report that carries the flag and commits on the APB side sets STATUS bit 19.
The bit then stays set until software writes 1 to it. A write with bit 19
low leaves it as it is.

Reports run back to back, and one takes about 12 ``pclk`` cycles from load
to commit at the stated clock rates. A STATUS read whose access phase starts
128 ``clk`` cycles or more after a boundary record was taken returns bit 19
set, unless a reset or a clear came in between (see Resets and Shared
resources). A STATUS read whose access phase starts 128 ``clk`` cycles or
more after a record was taken counts it in bits 15 to 0. Software reads
STATUS and, only if bit 19 is set, writes it back with bit 19 high. An event
that commits between that read and the write is merged into the one that was
read. A routine clear after a read of 0 writes bit 19 low and so cannot lose
an event.

Configuration
-------------

SEARCH and PICTURE reach the core as one configuration through a four-phase
handshake. The APB side starts a transfer after each write to either
register (a write during a transfer starts one more after it) and whenever
the core comes out of reset. The core keeps the configuration it receives
pending and applies it at the start of the next macroblock whose hint has
``picture_start``. A configuration that arrives while the core holds none
since its reset is applied at once. The core starts no macroblock while it
holds no configuration. Of several configurations received before a picture
start, the last applies. Every macroblock of a picture is therefore searched
with one set of parameters.

The core commits a received configuration only after the request has stayed
high for four further ``clk`` cycles, and the APB side commits a status
report only after four further ``pclk`` cycles. A reset of the sending side
during a transfer then drops the transfer instead of committing partly
cleared data.

While neither reset is asserted, a transfer completes within 1 us of the
last write to SEARCH, PICTURE or MBIST or of the release of either reset, and
STATUS bit 18 and MBIST bit 0 clear by then.

Memory test
-----------

In revision 7 the core can test every bit cell of its eleven SRAMs at
140 MHz through the macros' own test inputs. Software requests the test
through the MBIST register, and the request reaches the core in the
configuration transfer. The core takes it only when it is idle, runs March
C- on every macro and reports running, done, refused and one fail flag for
each macro in its status reports.

Request
~~~~~~~

The APB side keeps the request in a flag. A write to MBIST with bit 0 high
sets the flag and starts a configuration transfer, as a write to SEARCH or
PICTURE does (a write during a transfer starts one more after it). A
transfer that starts while the flag is set carries the request with the
held SEARCH and PICTURE values, and the flag is cleared when that transfer
completes. Every other transfer, including those sent after SEARCH and
PICTURE writes and when the core leaves reset, carries no request. A
transfer that the core's reset interrupts has not completed, so its
request is carried by the transfer that follows the reset. A core reset
less than 32 ``clk`` cycles after the core commits a request can therefore
be followed by a second test once the core is out of reset (either outcome
is allowed); a reset later than that never is. The core acts on
a request only in the cycle it commits the transfer, and never keeps it for
a picture start. The configuration in that transfer is handled as any
other.

When it commits a request, the core first drops ``win_ready``,
``cur_ready`` and ``hint_ready``, because a word can still be pushed in the
cycle that the readies fall. In the next cycle it takes the request if it
is idle and otherwise refuses it. The core is idle when no macroblock is in
flight, the window, current and hint input buffers and the record buffer
are empty, ``dec_valid`` is low, and no window fill or current macroblock
word has been accepted for a macroblock whose search has not started. A
refused request sets refused, and the readies rise again in the following
cycle. The function is then exactly as without the request: records keep
their content and order. A request committed while a test runs is refused
and leaves the test running.

Test
~~~~

A taken request clears done, refused and the fail flags and sets running,
and the core's function is held in its reset state, except for its
configuration, until the test ends. The test uses March C- with a solid background and then a checkerboard
background, over a 256-address sweep:

.. list-table::
   :header-rows: 1

   * - element
     - order
     - operations at each address
   * - 0
     - up
     - write 0
   * - 1
     - up
     - read 0, write 1
   * - 2
     - up
     - read 1, write 0
   * - 3
     - down
     - read 0, write 1
   * - 4
     - down
     - read 1, write 0
   * - 5
     - up
     - read 0

Data 0 is all zeros for the solid background. For the checkerboard it is
0x5555555555555555 at even sweep addresses and 0xAAAAAAAAAAAAAAAA at odd
ones. Data 1 is its complement. Every operation takes one cycle, so a
background takes 10 x 256 = 2,560 cycles and both take 5,120.

The hold SRAM takes every sweep address. The ten 64x64 macros form four
groups (table above). Each takes the sweep's low six bits as its address
and is accessed only while the sweep's top two bits equal its group
number, so each macro sees every element in full and in order, and at most
four macros are accessed in a cycle. Every word read is compared with its
expected value, and a mismatch sets the macro's fail flag.

The test takes 5,130 ``clk`` cycles (36.6 us) from the cycle after the
commit of the request to the cycle in which running falls. It ends with
done set, running clear and the fail flags as found. The core is then in
its reset state except for its configuration and the test's results. The
input buffers and the record buffer are empty, the ping-pong pointers,
predictors and macroblock position are reset, and the record count
(STATUS bits 15 to 0) is 0. A boundary event of a record taken before the
request is kept and reported as usual. The SRAM
contents are undefined after a test, as after a reset. The readies rise
within 4 ``clk`` cycles of the test's end, and the streams start again with
macroblock 0, whose hint must have ``picture_start`` set.

The test draws more power than the workload, up to four macros accessed in
every cycle. Its figures are in the integration notes.

Ports and domains during the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - 
     - during the test
   * - ``win_ready``, ``cur_ready``, ``hint_ready``
     - low
   * - ``dec_valid``
     - low
   * - APB
     - served as at any time; STATUS bits 16 and 17 stay set and bits 15 to
       0 read 0 from the first status report of the test on
   * - ``rst_n``
     - stops the test at once, clears running, done, refused and the fail
       flags, and returns the macros to their functional inputs; no test
       starts again after the reset unless software requests one, or the
       reset came less than 32 ``clk`` cycles after the request's commit
   * - ``presetn`` alone
     - the test runs on; the APB side reads 0 in bits 26 to 0 until the
       core's next status report after the release, which carries the
       test's state and results
   * - configuration transfers
     - taken as at any time; a configuration committed during the test is
       kept pending and applied at the next picture start

Software
~~~~~~~~

Software runs the test between pictures:

1. Stop the three input streams at a macroblock boundary and wait until
   every record has been taken.
2. Write MBIST with bit 0 high.
3. Read MBIST until bit 0 is clear and bit 1, 2 or 3 is set. Refused (bit 3)
   means that the core was not idle; wait and request again.
4. Read MBIST until done (bit 2) is set. The test ends 5,130 ``clk`` cycles
   after it was taken, and a status report reaches the APB side about 12
   ``pclk`` cycles later.
5. Read the fail flags in bits 26 to 16. A set flag names a macro with a
   faulty cell.
6. Start the streams again with a hint that has ``picture_start`` set.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. With ``test_mode`` high the synchronizers are
bypassed.

.. list-table::
   :header-rows: 1

   * - 
     - ``rst_n`` alone
     - ``presetn`` alone
   * - minimum low time
     - 60 ns
     - 40 ns
   * - cleared
     - window and current stores marked empty, hint buffer, the search in
       progress, both records, predictors, macroblock position, the
       configuration
     - SEARCH, PICTURE and STATUS, and the transfers in progress
   * - ports during reset
     - ``win_ready``, ``cur_ready``, ``hint_ready`` and ``dec_valid`` low
     - ``apb_pready`` low
   * - what the other domain sees
     - STATUS bit 16 reads 0 in an access that starts three ``pclk``
       cycles or more after ``rst_n`` falls and ends before it rises, and 1
       in one that starts three ``pclk`` cycles or more after the release;
       the other STATUS fields keep their last values
       until the core reports again, within 128 ``clk`` cycles of the
       release; the APB side sends the configuration
       again when the core is out of reset, and the core applies it at once
     - the core runs on; after the reset it receives the reset-value
       configuration, which it applies at the next picture start
   * - after release
     - ready outputs rise within 4 ``clk`` cycles; streams start again with
       macroblock 0
     - the first APB access is served; one that starts within two ``pclk``
       cycles of the release gets up to two wait states; STATUS bits 15 to 0
       and 17 read 0 until the core's next report, within 128 ``clk`` cycles
       of the release, and bit 16 can read 0 in an access that starts within
       three ``pclk`` cycles of the release
   * - boundary events (ECO revision)
     - the pending flag is cleared; a boundary record taken less than 128
       ``clk`` cycles before ``rst_n`` falls may set bit 19 or be lost (either
       outcome is allowed); one taken earlier has set bit 19, which
       ``rst_n`` does not clear
     - bit 19 is cleared; a boundary record taken from 128 ``clk`` cycles
       before ``presetn`` falls until its release may set bit 19 after the
       release or be lost (either outcome is allowed); one taken earlier
       set bit 19, which the reset then cleared; one taken after the release
       sets it within 128 ``clk`` cycles; a record caught in the window sets
       bit 19, if at all, within 128 ``clk`` cycles of the release

The minimum lengths let the other domain see each reset: 60 ns of ``rst_n``
keeps the core's out-of-reset level low for at least three ``pclk`` periods,
and 40 ns of ``presetn`` keeps the configuration request low for much
longer than the core's synchronizer needs. Sources must restart all three
input streams at a macroblock boundary after a core reset.

Shared resources
----------------

.. list-table::
   :header-rows: 1

   * - meeting
     - outcome
   * - fill write and search read on one window SRAM
     - the read goes first and the fill waits; fills go to the field that is
       not being read, so a fill waits at most one pass, and all fills wait
       during dual-prime
   * - current-block fill and search
     - never meet (the two buffers alternate by macroblock)
   * - APB write during a configuration transfer
     - the register reads back the new value at once; the transfer in
       progress carries the earlier values and a second transfer follows
   * - configuration committed in the cycle of a macroblock start
     - applied at the next picture start, not to that macroblock
   * - STATUS read and status commit in one cycle
     - the read returns either the old or the new report, never a mix
   * - STATUS write with bit 19 high and a commit of a report with a
       boundary event in one ``pclk`` cycle (ECO revision)
     - bit 19 stays set: the set wins over the clear
   * - boundary record taken less than 128 ``clk`` cycles before a STATUS
       write that clears bit 19 (ECO revision)
     - may set bit 19 again after the clear, or may have been merged into the
       bit that the write cleared (either outcome is allowed); a record taken
       after the write's access phase sets bit 19 within 128 ``clk`` cycles
   * - timing of records, readies and transfers
     - free, except the bounds given for STATUS and for configuration
       transfers; otherwise only order and content are specified

Throughput
----------

With four SAD lanes a macroblock takes about 2,840 cycles of search and
decision, against the 3,457 cycles that 40,500 macroblocks a second allow at
140 MHz. The testbench's sustained workload reports the mean number of
cycles between records in steady state as ``FIGURE mb_cycles``.
