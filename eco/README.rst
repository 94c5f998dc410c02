Earlier ECOs
============

The scripts and patches of the two metal-only ECOs, kept as they were when
they ran. The current layout does not need them: the RTL holds both LANE_MAP
guards, and the block is laid out from it. Nothing here is part of the build
or of the landing checks, and no make target reads these folders.

==============  ===========  ========  ================================================
folder          release      commit    what it did
==============  ===========  ========  ================================================
release-1.2     1.2          ae75409   ECO 1 on release 1.1's routed layout: LANE_MAP
                                       writes refused while a tag is live
release-1.4     1.4          54419d0   ECO 2, metal-only on release 1.3's spare cells:
                                       LANE_MAP writes also refused while a connection
                                       counts
==============  ===========  ========  ================================================

Each folder keeps the files' paths from the repository root at that commit
(``eco/``, ``flow/``, ``floorplan/``, ``signoff/``). The make includes that
drove them, which name the team's tools, are in ``tools/eco/`` under the same
folder names, and the top Makefile of each commit holds the targets that
called them. To run an ECO again, check out its commit in a worktree of its
own (``git worktree add ../sdp-1.4 54419d0``), link that folder's ``build/``
to an empty folder and run ``make signoff`` there, as the README's releases
section describes.
