# release 1.3's layout files, written by make eco-record
881f187a61559285cfc6b31d64bf1eadf22dcfc547d079322eca6a8bc9fe42cd  flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.def
e401d0a4533162459bc641499bdc8e770e73ab13c1bde18b66e2269b0c899161  flow/acq_top/results/ihp-sg13g2/acq_top/base/6_final.v
41bad2caaa4651f2f99d7a8ceef9a0c99b4e6e9e2717e106f4761d03ca1edce3  flow/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.def
bd0a5387fc5cb419e60158a19c05080c0287d18985fb39314782b8132a561853  flow/acq_subband/results/ihp-sg13g2/acq_subband/base/6_final.v
bf38b578771411efa96e9c516e229f7b3c6a3113a199f5b4a10a9bc0636773a4  views/acq_subband.lef
41bad2caaa4651f2f99d7a8ceef9a0c99b4e6e9e2717e106f4761d03ca1edce3  views/acq_subband.def
bd0a5387fc5cb419e60158a19c05080c0287d18985fb39314782b8132a561853  views/acq_subband.v
5c3a00d7644c3046f8fa91f984ba11c8acddb8edf8afa63c287b4ab19f017231  views/acq_subband_slow.lib
9cb7d82049ba8df75861c4ca1e53502bd102dd6ded1b58301ed31c082276079b  views/acq_subband_typ.lib
24fb175741dd17eadc36b54c68c7809f82a0504012be5eae6eced9b3efc943c6  views/acq_subband_fast.lib
