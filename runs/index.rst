.. ============================================================================
.. index.rst : table of implementation runs
.. ============================================================================

========================
Pendant-XC Run Records
========================

Every run that decided something is listed in the table below, with its
record beside it. Slack is at the slow corner (SS, 0.63 V, 100 C) in ``func``,
in ps. Area is the standard-cell area without macros.

=====  ==========  ============  =======  =======  =======  ========  =====  =========  ===========================
Run    Commit      Stage         WNS      TNS      Hold     Overflow  DRC    Area um2   Record
=====  ==========  ============  =======  =======  =======  ========  =====  =========  ===========================
0001   f4b9aa3     synthesis     n/a      n/a      n/a      n/a       n/a    6,240      ``0001_trial_synthesis.rst``
0002   800fa23     placement     +224     0        n/a      n/a       n/a    7,328      ``0002_first_placement.rst``
0003   f4b9aa3     RTL checks    n/a      n/a      n/a      n/a       n/a    n/a        ``0003_mutant_baseline.rst``
0004   9ea5412     placement     +172     0        n/a      n/a       n/a    7,121      ``0004_clean_checkout.rst``
0005   aaf3e37     RTL checks    n/a      n/a      n/a      n/a       n/a    n/a        ``0005_mutant_survivors.rst``
0006   6ca7f50     scan shift    n/a      n/a      n/a      n/a       n/a    n/a        ``0006_scan_shift.rst``
0007   f4b9aa3     detail route  +128     0        +5.0     0         0      n/a        ``0007_clock_tree_and_global_route.rst``
0008   e87359f     netlist       n/a      n/a      n/a      n/a       n/a    n/a        ``0008_netlist_checks.rst``
0009   588c1d9     sign-off      +114     0        -3.8     0         0      7,722      ``0009_first_whole_signoff.rst``
0010   14156d0     sign-off      +117     0        +2.4     0         0      7,801      ``0010_route_repair_signoff.rst``
0011   f2b351d     sign-off      +117     0        +2.4     0         0      7,801      ``0011_clean_checkout_signoff.rst``
0012   a6e3d29     sign-off      +113     0        +4.1     0         0      7,478      ``0012_hold_repair_by_class.rst``
0013   ce1dde9     release       +113     0        +4.1     0         0      7,478      ``0013_release_1_0.rst``
0014   5f11540     ECO sign-off  +112     0        +3.1     0         0      7,485      ``0014_eco_release_1_1.rst``
0015   a772c0d     ECO checkout  +112     0        +3.1     0         0      7,485      ``0015_release_1_1_clean_checkout.rst``
0016   c4ca98f     release       +112     0        +3.1     0         0      7,485      ``0016_release_1_1.rst``
0017   4f21e79     RTL checks    n/a      n/a      n/a      n/a       n/a    n/a        ``0017_release_1_1_hand_mutants.rst``
0018   4d2de60     release       +141     0        +4.2     0         0      7,504      ``0018_release_1_2.rst``
0019   5bfcd0f     sign-off      +127     0        +4.1     0         0      7,478      ``0019_lateness_mend_layout.rst``
0020   40f63bb     release       +139     0        +5.5     0         0      7,472      ``0020_release_1_3.rst``
=====  ==========  ============  =======  =======  =======  ========  =====  =========  ===========================
