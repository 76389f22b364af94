# Out-of-context timing of the units

Each unit was synthesized alone with synth_ecp5 and placed and routed with
`nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static` at a target about
a third above its clock (120 MHz for core-clock units, 167 MHz for word-clock units), on the seeds
listed. Figures are post-route Fmax from the nextpnr logs of those runs. The full device takes part
of that margin back. `flow/ooc.sh OUTDIR TOP FREQ "SEEDS" FILE...` repeats such a run, and the
carrier_core and slot_ctrl rows are from commit c33027f.

| Unit | Clock | Target | Fmax by seed | LUT4 | CCU2C | FF | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| rx_link | rx word | 167 MHz | 187.1 / 183.6 / 175.6 (seeds 1-3) | 3,922 | 310 | 3,027 | 0 | 0 |
| bit_selector + cb_store, 8 rows | core | 120 MHz | 174.3 to 182.0 (seeds 1-4) | 1,157 | 101 | 1,130 | 16 | 0 |
| bit_selector + cb_store, 10 rows | core | 120 MHz | 166.9 to 170.2 (seeds 1-4) | 1,278 | 101 | 1,292 | 16 | 0 |
| carrier_core (slot_ctrl, re_mapper, bit_selector, scatter, frame_writer) | core | 120 MHz | 123.9 / 120.2 / 120.8 (seeds 1-3) | 4,679 | 826 | 3,986 | 1 | 1 |
| slot_timer | core | 120 MHz | 146.7 / 144.6 / 135.9 (seeds 1-3) | 432 | 94 | 144 | 0 | 0 |
| slot_ctrl | core | 120 MHz | 134.3 / 131.8 / 132.8 (seeds 1-3) | 1,107 | 88 | 983 | 1 | 0 |
| tx_link | tx word | 167 MHz | 249 / 238 / 245 (seeds 1-3) | 1,389 | 112 | 956 | 0 | 0 |
| tx_link + 2 frame_buffer | tx word, core | 167 MHz | tx 189 / 181 / 186, core 181 / 183 / 187 | 1,383 | 142 | 1,439 | 12 | 0 |
| host_regs | core | 120 MHz | 153 to 164 (seeds 1-4) | 1,873 | 811 | 2,060 | 0 | 0 |
| qspi_slave | QSPI SCK | 100 MHz | 149 to 162 (seeds 1-4) | 82 | 7 | 140 | 0 | 0 |
| link_clock_control | core | 120 MHz | 266 to 289 (seeds 1-4) | 58 | 3 | 29 | 0 | 0 |

## What limited each unit and what was changed

- rx_link: the 64-bit shifter of the filler compactor is the worst path after the CRC was split into
  two 32-bit halves and the decoders were made table lookups.
- bit_selector: the row-pointer loop (add, wrap at Ncb', rotate) at 5.74 ns, of which 3.82 ns is
  routing. Wrapped and unwrapped sums are formed in parallel so the loop holds one carry chain.
- carrier_core: seeds 2 and 3 first cleared 120 MHz by about 1.3 MHz, on paths inside slot_ctrl.
  With a registered stand-in for slot_ctrl the rest of the core reaches 139 to 151 MHz. By commit
  3b68921 the core had fallen to 117.8 / 114.8 / 120.1 MHz, limited by slot_ctrl's error-tag
  compare, queue-full subtraction and offset compares in front of high-fanout enables. Commit
  c33027f registers them (runs/2026-12-20-seed-independent-timing.md) and gives the figures above.
  The worst paths are then 8.1 to 8.3 ns in slot_ctrl's live list, the descriptor decision and the
  frame writer's scatter start.
- slot_ctrl: the first build reached 87 to 100 MHz because the codeblock queue's EBR output (4.3 ns
  clock to out) fed the presentation decision. A fabric register after the EBR and a registered
  per-slot open flag gave the figures above.
- tx_link: the first build reached 117 to 140 MHz with the 8b/10b encoder behind a shared mux. The
  encoder was split into a registered lookup and a short disparity stage, and the column phase
  counter made one-hot. In the frame buffer, Yosys placed the bank mux after the EBR's unregistered
  output (4.26 ns); three 1,024-word banks with the mux after their output registers fixed it.
- host_regs: the register read mux was split into two register stages; a read now completes about
  6 core cycles after the request.

Not timed alone: re_mapper, scatter and frame_writer on their own (they were timed inside
carrier_core), and the top-level glue.
