Top RTL, first timing round
===========================

The first synthesis of ``qam_top`` at SS (tiles as black boxes, ``tools`` synthesis
script, ``constraints/qam_top_func.sdc``) on the RTL of commit eb884c6 met the
clock only by the synthesis layout estimate, with 3 ps to spare. Its ideal-clock
path report, and a second report with the unit authors' settings (hierarchy kept,
no don't-use list, so weaker drivers), showed five long paths and the four-state
reset run showed X on the tile bus. We fixed them in the RTL in commit 57d8fb8.

======  ============================================  ================  ==================
Fix     Path                                          Project (ps)      Authors' set-up
======  ============================================  ================  ==================
1       accumulator SRAM to accumulator SRAM data     +35, path gone    -321, path gone
1       accumulator SRAM to the new sum register      +266              +8
1, 6    warp select to write data or sum register     +50 to +97        -520 to -176
2       summer step to pyramid SRAM pins              +175, path gone   -200, path gone
2       summer step to the new address register       +256              +69
3       fetch arbitration to pyramid SRAM address     +107 to +146      -132 to -123
3       pyramid SRAM to window bus register           +251 to +242      +136 to +102
4       ``s_axis_frame_tvalid`` to skid registers     +157 to +167      -18 to +117
======  ============================================  ================  ==================

- The accumulator read-modify-write now reads a row at edge E, sums it at E+1 and
  writes it at E+2. A row is read again only by the next group, 64 rows later, so
  there is no read-after-write hazard, and the rate stays one row every four cycles.
- The summer decides each bank's enables, address and write-data source one cycle
  ahead and drives the SRAM pins from registers.
- The fetch precomputes its per-tile row increments and selects, and refuses its
  grant whenever the summer holds any bank that the fetch may read. In normal
  traffic the two never share a buffer, so the grant is never refused.
- The skid load enable of the frame input is ``tvalid`` and one register.
- The accumulator's buffer selects are copied per 32 bits (warp) and per 64 bits
  (readout), and the copies survive synthesis with registers kept.
- The tile bus registers of the window fetch now reset. The four-state reset run
  went from 32 X reports to ``RESET_X PASS: 3092 clk cycles checked on the top and 8 tiles``.

Registers rose from 4,381 to 5,255 (768 of them the sum register) and area by 1.9%.
All twelve bench runs and five more seeds gave the same results before and after.
The worst ideal-clock paths left are outside these fixes (``vector_unit`` state
-103 ps behind an unbuffered net of 87 loads, ``frame_rx`` skid to row registers
-50 ps) and are left to placement repair. Equivalence, scan and layout were not run
in this round.
