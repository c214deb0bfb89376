fe4351543806847927022d716d049ef6cea33108  build/xsa/pnr/xsa_final.def
