Runs
====

===============================  ========  =============  =======  ==========  ===========  ==================  =================  ====================================================================
Run                              Commit    Stage          WNS      TNS         Hold         Overflow            DRC                Area (cell um2)
===============================  ========  =============  =======  ==========  ===========  ==================  =================  ====================================================================
trial synthesis, TAPS            30bb443   synthesis      n/a      n/a         n/a          n/a                 n/a                see trial_synthesis.rst
corr_tile trial placement        e8a733f   placement      +25.4    0           n/a          n/a                 n/a                2,493.5
corr_tile clock tree             307a011   clock          +24.3    0           +10.0 (FF)   n/a                 n/a                2,888.3 (with taps)
corr_tile global route           307a011   global route   +21.5    0           +10.0 (FF)   0                   n/a                2,914.5 (with taps)
corr_tile route and final        307a011   final          +29.0    0           +10.2 (FF)   0                   0                  2,933.9 (with taps)
corr_tile sign-off, run 3        307a011   sign-off       +26.9    0           +10.3 (FF)   0                   0                  2,903.4
corr_tile sign-off, run 4        f902acc   sign-off       +26.9    0           +10.3 (FF)   0                   0                  2,903.4
ahvaz_sdm trial placement        b6c9821   placement      -182     -29,900     n/a          n/a                 n/a                see ahvaz_sdm_clock.rst
ahvaz_sdm clock, timing-driven   9434941   clock          -368.0   -16,055.6   +3.0 (FF)    n/a                 n/a                40,756 cells
ahvaz_sdm clock, for length      456f6ef   clock          +13.3    0           +10.1 (FF)   n/a                 n/a                30,822 cells
ahvaz_sdm global route           456f6ef   global route   -220.7   -9,618.6    +3.0 (FF)    13,956 (adjusted)   n/a                see ahvaz_sdm_global_route.rst
ahvaz_sdm route and final        456f6ef   final          -54.6    -1,155.0    +10.3 (FF)   0                   8 router           35,654 cells
ahvaz_sdm first sign-off         456f6ef   sign-off       -53.2    -875        met          0                   8 router, M6.W.2   see ahvaz_sdm_signoff.rst
ahvaz_sdm flat timing            78fd231   extraction     n/a      n/a         n/a          n/a                 2 shorts           see ahvaz_sdm_flat_timing.rst
ahvaz_sdm on placement views     c354afe   clock          n/a      n/a         n/a          n/a                 n/a                see ahvaz_sdm_placement_views.rst
corr_tile rebuild, hooks         b1406b3   final          +29.0    0           +10.2 (FF)   0                   0                  2,933.9 (with taps)
corr_tile sign-off, run 5        b1406b3   sign-off       +26.9    0           +10.3 (FF)   0                   0                  2,903.4
ahvaz_sdm timing run             b1406b3   timing only    +8.8     0           +7.6 (FF)    n/a                 n/a                see ahvaz_sdm_second_pass.rst
ahvaz_sdm second pass            534b6fe   final          +7.3     0           +7.5 (FF)    0                   0                  37,172 cells
ahvaz_sdm second sign-off        534b6fe   sign-off       +8.8     0           +7.6 (FF)    0                   0                  5,632 (cells)
ahvaz_sdm flat timing            534b6fe   flat timing    +7.6     0           +6.6 (FF)    n/a                 n/a                see ahvaz_sdm_flat_timing.rst
release make signoff, both       f4bebb7   sign-off       +8.8     0           +7.6 (FF)    0                   0                  see release_signoff.rst
release make signoff, both       1d23745   sign-off       +8.8     0           +7.6 (FF)    0                   0                  see release_signoff.rst
release make signoff, both       dbba539   sign-off       +8.8     0           +7.6 (FF)    0                   0                  see release_signoff.rst
ahvaz_sdm drain region, 72 um    87bf481   global route   n/a      n/a         n/a          2.0% over 100%      n/a                see ahvaz_sdm_drain_region.rst
ahvaz_sdm drain region, 120 um   87bf481   global route   n/a      n/a         n/a          5.0% over 100%      n/a                see ahvaz_sdm_drain_region.rst
corr_tile ECO stage              5048711   ECO            +29.1    0           +10.2 (FF)   n/a                 n/a                see eco_first_runs.rst
ahvaz_sdm ECO, aim 5 ps          a1bce62   ECO            +5.6     0           +11.7 (FF)   n/a                 n/a                see eco_first_runs.rst
ahvaz_sdm ECO, aim 15 ps         5048711   ECO            +16.5    0           +11.9 (FF)   n/a                 n/a                see eco_first_runs.rst
ahvaz_sdm timing run             5048711   timing only    +19.4    0           +11.8 (FF)   n/a                 n/a                see eco_first_runs.rst
release make signoff, both       e84a395   sign-off       +19.4    0           +11.8 (FF)   0                   0                  see release_signoff.rst
release make signoff, both       c568f13   sign-off       +53.2    0           +13.4 (FF)   0                   0                  port skew failed, see release_signoff.rst
release 1.0, make signoff        1cb95be   sign-off       +19.4    0           +11.8 (FF)   0                   0                  see release_1.0.rst
release 1.0, --release runs      1cb95be   sign-off       +19.4    0           +11.8 (FF)   0                   0                  see release_1.0.rst
ahvaz_sdm ECO trials             various   ECO            +2.0     0           +11.9 (FF)   n/a                 0                  see eco_saturation.rst
ahvaz_sdm_eco first sign-off     5753576   sign-off       +7.6     0           +11.8 (FF)   0                   0                  parasitics failed, see eco_saturation.rst
release 1.1, first run           8db600d   sign-off       +7.6     0           +11.8 (FF)   0                   0                  1,351 cells added, see release_1.1.rst
release 1.1, --release run       3b6f197   sign-off       +9.6     0           +11.8 (FF)   0                   0                  584 cells added, see release_1.1.rst
ahvaz_sdm trial t1               scratch   ECO            -1.6     -1.6        +5.7 (FF)    n/a                 n/a                ECO failed, 2,003 cells added, see release_1.2_trials.rst
ahvaz_sdm trial t2               scratch   global route   -99.2    n/a         +6.1 (FF)    n/a                 n/a                stopped, see release_1.2_trials.rst
ahvaz_sdm trial t3               scratch   route          +18.1    0           +3.1 (FF)    n/a                 n/a                chosen flow, see release_1.2_trials.rst
ahvaz_sdm trial t4               scratch   global route   -114.8   n/a         +6.2 (FF)    n/a                 n/a                stopped, see release_1.2_trials.rst
ahvaz_sdm trial t5               scratch   route          -12.3    -123.3      -4.6 (FF)    n/a                 n/a                rejected, see release_1.2_trials.rst
ahvaz_sdm, tile pins moved back  2a14f79   sign-off       n/a      n/a         n/a          n/a                 n/a                1,882 open nets, see release_1.2_trials.rst
ahvaz_sdm, routed to new pins    a3416f0   sign-off       +31.8    0           +2.4 (FF)    0                   0                  port skew 48.6 ps failed, 5,357.7
ahvaz_sdm trial t7               scratch   final          +19.9    0           +1.2 (FF)    0                   n/a                5,322.6, see release_1.2_trials.rst
corr_tile, release 1.2 run       76cf68a   sign-off       +46.2    0           +5.6 (FF)    0                   0                  2,752.6
ahvaz_sdm, release 1.2 run       76cf68a   sign-off       +20.9    0           +1.9 (FF)    0                   0                  5,322.6
corr_tile, rebuild               7af1aba   sign-off       +46.2    0           +5.6 (FF)    0                   0                  2,752.6, see release_1.2.rst
ahvaz_sdm, rebuild               7af1aba   sign-off       +20.9    0           +1.9 (FF)    0                   0                  5,322.6, hand-off timing failed
both, hand-off timing check      0d5b1fc   timing only    +20.9    0           +1.9 (FF)    n/a                 n/a                passed on 7af1aba's build
both, endpoint correlation       1c15b6c   analysis       n/a      n/a         n/a          n/a                 n/a                see endpoint_correlation.rst
ahvaz_sdm 800 ps trial 0         433cd01   timing only    +21.8    0           +4.5 (FF)    n/a                 n/a                port skew 43.1 ps, see release_1.3_trials.rst
ahvaz_sdm 800 ps trial 1         scratch   timing only    +11.4    0           +1.9 (FF)    n/a                 n/a                port skew 53.0 ps, see release_1.3_trials.rst
ahvaz_sdm 800 ps trial 2         scratch   timing only    +17.9    0           +5.2 (FF)    n/a                 n/a                six hold cells on outputs, see release_1.3_trials.rst
ahvaz_sdm 800 ps trial 3         b0364c7   timing only    +23.7    0           -0.6 (FF)    n/a                 n/a                port skew 41.1 ps, see release_1.3_trials.rst
ahvaz_sdm 800 ps trial 4         4befc3d   timing only    +4.1     0           +2.0 (FF)    n/a                 n/a                chosen, see release_1.3_trials.rst
ahvaz_sdm 800 ps trial 5         a6dffd9   timing only    +4.1     0           +1.0 (FF)    n/a                 n/a                ECO hold guard, see release_1.3_trials.rst
ahvaz_sdm 800 ps trial 6         b1452de   timing only    +4.0     0           +2.0 (FF)    n/a                 n/a                chosen, see release_1.3_trials.rst
ahvaz_sdm flat, OpenSTA          381b91a   flat timing    +4.0     0           +2.0 (FF)    n/a                 n/a                800 ps, see release_1.3_trials.rst
corr_tile 800 ps                 433cd01   timing only    +35.1    0           +5.8 (FF)    n/a                 n/a                see release_1.3_trials.rst
corr_tile, 1.3 candidate         d2b7aac   sign-off       +88.1    0           +5.8 (FF)    0                   0                  2,781.0, SIGNOFF PASS (also at 4befc3d)
corr_tile_1250, 1.3 candidate    4befc3d   sign-off       +35.1    0           +5.8 (FF)    0                   0                  failed power, drop, goals (bench at 889 ps)
ahvaz_sdm and _1250, 1.3         d2b7aac   sign-off       n/a      n/a         n/a          n/a                 n/a                killed, machine out of memory
ahvaz_sdm, 1.3 candidate         d2b7aac   sign-off       +93.1    0           +2.0 (FF)    0                   0                  5,353.3, failed record only (figures of 1.2)
corr_tile, release 1.3 run       1c60680   sign-off       +88.1    0           +5.8 (FF)    0                   0                  2,781.0; at 800 ps +35.1, see release_1.3.rst
ahvaz_sdm, release 1.3 run       1c60680   sign-off       +93.0    0           +2.0 (FF)    0                   0                  5,352.8; at 800 ps +4.0, see release_1.3.rst
corr_tile, write hold            3445608   sign-off       n/a      n/a         n/a          0                   0                  electrical failed (scan_en tree slew), see config_write_hold.rst
corr_tile, limits with scan_en   f3b2ee7   sign-off       +91.0    0           +6.1 (FF)    0                   0                  2,852.9; at 800 ps goals failed (4.75 mW), see config_write_hold.rst
corr_tile trial, skew bound 55   scratch   timing only    +32.6    0           +7.3 (FF)    n/a                 n/a                800 ps, 4.42 mW, see config_write_hold.rst
ahvaz_sdm, first on write hold   c00476e   sign-off       +84.1    0           +5.8 (FF)    0                   0                  passed; a tile 6 mutant survived, see config_write_hold.rst
corr_tile, write hold signed     a3b0ac0   sign-off       +82.1    0           +6.0 (FF)    0                   0                  2,783.9; at 800 ps +29.1, see config_write_hold.rst
ahvaz_sdm, write hold signed     a3b0ac0   sign-off       +84.1    0           +5.8 (FF)    0                   0                  5,402.2; at 800 ps +4.1, see config_write_hold.rst
===============================  ========  =============  =======  ==========  ===========  ==================  =================  ====================================================================

Each row names the commit whose files built the layout. The drain region
trials ran with the region added to that commit's floorplan script. The
timing runs checked only slack, electrical limits and clocks. The layouts
of b1406b3 and 534b6fe are the same, stage report for stage report, because the
commits between them only moved tool-specific steps into hooks. Release
1.2's trials (scratch) ran from copies of the sources with that trial's
changes, on 2 to 8 threads, and their figures are the flow's own reports.
The sign-off of a3416f0 was stopped after its clocks part failed, before
its DRC and mutants parts ended. The rebuild of 7af1aba ran ``make signoff`` on a clean clone and
gave release 1.2's final DEFs; the hand-off timing check and the endpoint
correlation then ran on its build folder. The 800 ps trials of release
1.3 ran in the working build folder on 8 threads, and their figures are
sign-off's timing at 800 ps (``--only timing``). The release 1.3 candidate's
rows come from ``make signoff RECORD=--record`` on a clean clone, whose top
sign-offs were killed when the machine ran out of memory with the own
checks beside them. The release 1.3 rows are the sign-off runs of ``make
signoff RECORD=--record`` on a clean clone of 1c60680, each configuration
whole (both grades' figures in one row, since they share the layout). The
second 1.3 candidate row for ``ahvaz_sdm`` is a whole run alone on the same
clean clone's build, after the killed ones: every part passed but ``record``,
which held the new layout's figures to release 1.2's recorded ones (setup
+93.1 ps against +20.9 ps); it showed that the top's DRC, LVS, drop, power
and levels pass on the 800 ps layouts before the release run.

RTL freeze
----------

The RTL is frozen at commit da73bd4. Its last change paired each tile
column's registers with the two tiles that face each other across the spine,
for the setup misses of the first whole top sign-off
(``ahvaz_sdm_second_pass.rst``). A later RTL change needs a reason from a
report, a review or a failing test, and is recorded here.

The top RTL's tile scan stitching changed after the freeze, at commit f5b6fcc,
because the chains were unbalanced. The four chains through all twelve tiles held
up to 14,208 flip-flops against a mean of about 7,900 for the ``clk_corr`` chains,
and they set the shift time. The RTL now cuts the 48 tile chains, in tile order,
into seven runs for chains 0 to 6, and the layout puts the top's own ``clk_corr``
flip-flops at the end of each run in shares that even out the lengths. Chain 7
holds the ``pclk`` flip-flops. The change touches scan connectivity only, and the
lock, design and bench checks pass on it. The scan shift check measured these
lengths, chains 0 to 7 in order:

==============================  ===================================================  =======
Netlist                         Chain lengths                                        Longest
==============================  ===================================================  =======
release sign-off, final         2,289/2,290/2,290/86/14,196/14,208/14,196/14,208     14,208
this change, global placement   9,096/9,097/9,097/9,096/9,097/9,097/9,097/86         9,097
==============================  ===================================================  =======

Release 1.1's change came into the main sources at commit 0ca14a0, with the
bench as the lock now holds it, so that no patch step is left. For release
1.2 the tile's slot configuration registers and tap map were put behind clock
gates (commit 88e096e), because the sign-off's power report of release 1.0
gave those 740 flops 0.98 of the tile's 5.11 mW while the host writes them
only at configuration. Every tile bench run, coverage and the mutants passed
on it, and the equivalence tool proved a placed netlist of it equal to the
RTL.
