top-17: LVS and DRC of the top with the unrotated eastern arm
=============================================================

Before, the top's GDS held 473 shorts (signoff-top-04), all from the router's violations at the transposed slices'
pins, and the kit's deck flagged the transposed slices' cells in every window (25,184 of 'Exact vertical FIN pitch'
in 442 windows). With the eastern slices unrotated and no router violation, sign-off's LVS passes on the routed top
in both runs made on it (top-b, and top-c on the rebuilt slices), with nothing but the pending row left to remove::

    FAIL  lvs          7 of 8 items passed, 676 s
            fail pending/*: nothing fails under the pending row pwp_top:lvs: remove the row
            note: traced to their pins, and not checked inside: pwp_slice, pwp_slice_east

DRC was not finished. Sign-off checks the top on 442 windows of 10 um, and on this machine, beside the other
sessions, the deck took one to two minutes a window, so a run takes several hours. Run top-b was stopped after 93
windows of the layout before the rebuilt slices. Those windows held 67,439 markers in 20 rules, the most in
V4.M5.AUX.2 (22,471), V2.M3.AUX.2 (13,506), V5.M6.AUX.2 (13,326), LIG.S.4-5 (5,766), M4.S.5 (2,148) and GATE.S.1
(1,208), none of them the rotated-cell rules of signoff-top-04. Which of these rules stock blocks break too was not
read; the verdict of the release run decides the item.

=================================  ================  ==========================
Figure                             signoff-top-04    top-17
=================================  ================  ==========================
LVS shorts                         473               0 (top-b, top-c)
DRC, rotated-cell rules            in every window   none in 93 windows (top-b)
DRC verdict                        fail              not run to its end
=================================  ================  ==========================

Neither check was run again on the final layout, which adds four ECO cells and their routes to that of top-c.
