# Release 1.5 (commit 2fb5ca0): sha256 of the routed netlists and DEFs,
# as its hand-off manifest lists them
bbc0772967e84603ff59cc8c4509093f8b86dc83742bb01df85b5ace6fa529bf  bfrm_top/final.v
32f861ef5af269c706f5df7e50317f58170125f06e90bdc4018a567a5fc13430  bfrm_top/final.def
b8a9b874d23dbb57426ed410d1a034e9a42809658ef224434565d55c2c161a78  bfrm_lane_pair/final.v
3e7376c1dc84f0a85dfd9c2f13814148bf66e3cf12a3aeb51f262b859519c866  bfrm_lane_pair/final.def
