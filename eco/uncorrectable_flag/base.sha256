237263590d4dcb54694db480df53b7081c39aca904d7861b28c9049260852aa5  layout S3, build/flow/final/frondelite_sf.def
