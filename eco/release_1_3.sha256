# Release 1.3 (commit 4df75e4): sha256 of the routed netlists and DEFs,
# as its hand-off manifest lists them
841b239fd9a819ee51d9b6d4ebb32d603165e335de69e3f32babc6725c6525cc  bfrm_top/final.v
007c4b70e0b68f5e82c8968e0484cd7e3a351944471207ed4ea5a459da3f1698  bfrm_top/final.def
b8a9b874d23dbb57426ed410d1a034e9a42809658ef224434565d55c2c161a78  bfrm_lane_pair/final.v
3e7376c1dc84f0a85dfd9c2f13814148bf66e3cf12a3aeb51f262b859519c866  bfrm_lane_pair/final.def
