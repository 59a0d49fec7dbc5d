Run 016: a clean make signoff of the flow with the whole-database ECO route as the default
==========================================================================================

``make signoff NUM_CORES=14`` in a fresh clone of commit 119f17d beside the locked copy, with an empty build folder, 05:15 to 08:05 (2 h 50 min, 38.7 GB at most), on the machine of runs 014 and 015 (AMD EPYC cores). A CI run and the no-op ECO of run record 015 shared the machine for its first 20 minutes. The commits after 119f17d change only documents.

Every database up to the routed one is bit for bit that of run 014 (same MD5 for synthesis, floorplan, scan, grid, placement, tree, global route and detailed route), since the flow of these stages is release 1.1's. Detailed route: 05:57 to 07:27, markers after each pass 21,782, 2,285, 1,281, 21, 4, 4, 0. The ECO stage made the same 329 threshold-voltage swaps, left nothing missed and passed the routed database through, so the default whole-database ECO route was not run.

Verdict: ``SIGNOFF PASS demod: 29 passed``, not applicable: frozen, antenna, rebuilt, levels, faults. The lock check passed (2 of 2), so did goals (6 of 6) and record (16 of 16, against release 1.1's figures). All eleven of our own checks passed, and the exit status was 0.

Figures, equal to those of the sign-off of commit c65ec1c on run 014's database (run record 014): setup +22.9 / +141.8 / +199.5 ps at SS / TT / FF, hold +22.3 / +13.3 / +6.7 ps, core_clk skew 78.3 ps, 451,030.756 um of wire, 85,513 cells, power 112.5 mW, SLVT 5.27%, port-register skew 20.5 / 15.8 / 8.5 ps at SS (sample, frame, AHB).
