376da94c05becfc7cab85e53828ac5b68972b3ca17482815293a130dce176582  build/bfw_engine/final.def
04880aa6f40a254911f8a8b7cf7f31cc205319403ecfa2dcf38ee288fb8a5bb3  build/bfw_engine_1g25/final.def
