Integration notes
=================

The unit is one hard block, ``mdu``, delivered as GDS, LEF, Liberty for the
slow, typical and fast corners, the final netlist, SPEF and the SDC of each
mode. This note says what the chip level has to provide.

Clocks and resets
-----------------

* ``clk`` at 140 MHz and ``pclk`` at 50 MHz, asynchronous to each other. In
  the shift and capture modes both run at 25 MHz.
* ``rst_n`` and ``presetn`` are asynchronous, active low, and each is released
  inside the block through its own synchronizer. Hold ``rst_n`` low for at
  least 60 ns and ``presetn`` for at least 40 ns. With ``test_mode`` high the
  synchronizers are bypassed so that the tester controls the resets directly.
* After a core reset the three sources restart at a macroblock boundary. The
  first window, current block and hint after the reset belong to the same
  macroblock.
* After an APB reset, software rewrites SEARCH and PICTURE. The core keeps
  working meanwhile, and the reset values apply from the next picture start
  unless they are overwritten first.

Software
--------

Write PICTURE and SEARCH before the first hint, and again during a picture
for the next one. STATUS bit 18 reads 1 until the core has received the last
write. The unit applies the new values at the next hint with
``picture_start``. STATUS bits 15 to 0 count records, which gives a simple
progress check.

Data streams
------------

The window source must place each reference field window as the interface
specification says, relative to the hint of the same macroblock, and fill
pels outside the picture with any value (edge repetition is usual). The unit
never chooses a vector that reads them. Dual-prime is only useful with small
hints, since its opposite-parity vectors scale the whole vector.

Port timing
-----------

The budgets of the interface specification assume the partners' flops sit
beside the named sides, with ``sg13g2_buf_2`` drivers and 20 fF loads. The
block's port timing counts from the mean clock arrival at its port
registers, so the chip's clock tree should deliver ``clk`` to the block pin
with the insertion delay that the block's Liberty states.

Physical
--------

* Pins: window fill and current macroblocks west, hints north, decision
  records east, APB, scan, clocks and resets south.
* Signal routing stays on Metal1 to Metal5. The block's supply pins are its
  TopMetal1 straps (VDD and VSS alternating, 4 um wide, a pair every
  100.8 um), and TopMetal2 is left to the chip.
* The static drop budget of 3% per rail is the block's own share. It is
  measured with the supply fed at both ends of every TopMetal1 strap, 2 um
  inside the strap's ends (y = 16.9 um and 1,457.3 um, the straps ending at
  the core's edge), 42 points in all, as signoff/mdu_power.toml lists them.
  The chip's grid must reach each strap at least there, and its own drop adds
  to the block's.
* The north-east corner (a fifth of the width by a quarter of the height) is
  empty below TopMetal1 and holds the chip's process and temperature monitor.
