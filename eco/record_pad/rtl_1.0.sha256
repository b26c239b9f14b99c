af5c14c276a6de001e82cfbc9c23c9abf4d8aa7d4d6766bc1e06275cac604611  rtl/bit_packer.sv
a8aa85611d85c41b9eace45cc4ee74334a7452a8cc06e1e479c40634241320f9  rtl/candidate_unit.sv
d1b401de3f213a7ca864c9e6a3392e56130e9d64a1985d72643f8b73348fb209  rtl/clock_gate.sv
033f95b88d791c4da76b8fd76864880aca2b741529994f3e3d8621e0e4d155de  rtl/comparator.sv
d40b5e02be2d2a40d384fda37ea23fcfa1163464b6c8d1925a50dd111e048eaa  rtl/compare_engine.sv
c10323216e8665e86645c8a593d7b4f2a73709945540faf377277365fc07800f  rtl/cost_unit.sv
9df26d2f5c0107ae3660c925a2cd35b0706fbb860355977968130c8a6980bdbf  rtl/emitter.sv
835cbf0ef8c23deafcfde1a3735c0184748abecf67d3ad32d761fc801109d55c  rtl/input_framer.sv
2f1a191a89963fa02f020d0df5606c0c9199ae91383a16e0a04822dd603f2d65  rtl/match_store.sv
baf7dd870f5f62a4041cd02f660257ba14077dbf426cb390e987badbbe73233a  rtl/output_fifo.sv
518cda7ccadaa5cce8115f2357c87bdd1900289709be20d73d3b86cfcfd76ad1  rtl/passthrough.sv
5c17eaa4dcdc946bfcd4faf3f804ef43679c386c13800b3994ced72eac8fb7c6  rtl/reset_sync.sv
93d4d96cc8da3b78198ef86d91dce6c5be38038045a54f020091c1ed4de5f847  rtl/skid_buffer.sv
8d1a6c8ed1c4bf77e2b2bd81e9ffb2180e0ccd2bd279d3722fffb541b6de5bb1  rtl/sldc_enc.sv
99832fbe2b6669d5b3b5ad3f7cbac813b767f99e554617b3a8a4a1c3d55272c4  rtl/sram_1p.sv
17727cba461a7cef60e408cc6b75fe739537c9737caf2c97d7855968108266d0  rtl/sram_2p.sv
da9211c0a4d55488bb585caa481598931e5124d394d44b2a9ce5488ebcf82cf4  rtl/sync_2ff.sv
