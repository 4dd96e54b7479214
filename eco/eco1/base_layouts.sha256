d234b63add328ae7f3cd6fa6b1545d1b9bc1650cbe2f729c5a157a81c71e3d2e  build/bfw_engine/final.def
21c64dfb7e8ab943c25fb5b081c215a2c7a0bb36bdd07309a06b4849458aad3c  build/bfw_engine_1g25/final.def
