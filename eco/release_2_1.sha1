7c460983c5a69baaecb6b44baea1b5faf6ab4505  build/xsa/pnr/xsa_final.def
