1c2e0fdb7a41c28cb23b78bbbfd8da55caa8540830f387c9027c042b767ae1d0  build/bfw_engine/final.def
21c64dfb7e8ab943c25fb5b081c215a2c7a0bb36bdd07309a06b4849458aad3c  build/bfw_engine_1g25/final.def
