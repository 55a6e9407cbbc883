# Release 1.4 (commit bedde6c): sha256 of the routed netlists and DEFs and
# of the top's LEF, as its hand-off manifest lists them
3632f38d59ad4a8ef7d359501a810f94f70afabf7bba82a9bf9e00e109569367  bfrm_top_lof_seen/final.v
206b0a9d79e389634cc63ec3ab2c574c50f8064ff2b888df5c0f811ed1f8d2d2  bfrm_top_lof_seen/final.def
23ba4306f1cbb83fa9b18ce2d80c84d6a560a398fa97ca3350759318799dacd6  bfrm_top_lof_seen/views/bfrm_top.lef
b8a9b874d23dbb57426ed410d1a034e9a42809658ef224434565d55c2c161a78  bfrm_lane_pair/final.v
3e7376c1dc84f0a85dfd9c2f13814148bf66e3cf12a3aeb51f262b859519c866  bfrm_lane_pair/final.def
