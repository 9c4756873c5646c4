.. ----------------------------------------------------------------------------
.. slice_scan_paths.rst
.. Run record: scan ports timed at the core clock in the flow
.. ----------------------------------------------------------------------------

================================
Slice Runs 1 and 2: Scan Enable
================================

The first placement of the slice flow, on a stand-in RTL outside the
repository, ended at -235.7 ps. Its worst paths ran from ``scan_en`` through
the enable tree of about 12,000 scan flops. The flow's own constraints leave
``scan_en`` and ``test_mode`` free, so that shift paths get hold repair, and
the tree was therefore built and timed to the 1.0 ns core clock.

These ports serve only the 10 ns shift mode. The flow constraints give them,
and the scan data ports, a multicycle of 10 for setup and 9 for hold at the
end clock. Run 2 then met timing at +14.5 ps. The exception stands only in
the flow's file. The sign-off modes hold ``scan_en`` and ``test_mode`` by case
analysis and time the scan ports against the 10 ns shift clock. The hold
multiplier needed ``-end``, since without it the ``test_mode`` paths into
``hclk`` registers read -8.7 ns of hold.

==========  ========  =========
Run         WNS ps    TNS ps
==========  ========  =========
1           -235.7    -166,822
2           +14.5     0
==========  ========  =========
