# Release 1.7 (commit 0d6b3c4): sha256 of the routed netlists and DEFs,
# as its hand-off manifest lists them
b8445331fd24e00e989f5fcef2df8c70af19483e79df919926b4002c6b8f0520  bfrm_top/final.v
c267aa764f0b087d32c8de29b73189b3269b555c8429643555919e42468d4eba  bfrm_top/final.def
9d49215e8fb3ee6db5901b9e3311d17ec1774a735e4fd72e40deb2aff36728d4  bfrm_lane_pair/final.v
68f738ccd7ebb8f99e4c528917502b9cc0483fdc11637a541d7ed9b52743097e  bfrm_lane_pair/final.def
