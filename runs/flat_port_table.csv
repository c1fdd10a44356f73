check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,497.1,hin_data[344],func SS,284.4,177.4,600,315.6,0
setup,u_engine0,hout_*,514,300.3,hout_data[69],func SS,464.8,202.4,590,125.2,0
setup,u_engine0,cfg_* in,14,547.0,cfg_freeze,func SS,240.9,182.1,490,249.1,0
setup,u_engine0,cfg_* out,33,539.2,cfg_ring_valid,func SS,272.8,158.0,640,367.2,0
setup,u_engine0,rst_n,1,648.9,rst_n,func SS,171.8,149.3,250,78.2,0
setup,u_engine0,scan in,4,391.1,scan_in[1],func SS,393.5,174.2,620,226.5,0
setup,u_engine0,scan_out,4,318.8,scan_out[3],func SS,412.8,238.4,540,127.2,0
setup,u_engine1,hin_*,514,301.4,hin_data[350],func SS,468.5,200.0,600,131.5,0
setup,u_engine1,hout_*,514,471.2,hout_valid,func SS,281.0,217.8,590,309.0,0
setup,u_engine1,cfg_* in,14,426.9,cfg_freeze,func SS,348.6,194.5,490,141.4,0
setup,u_engine1,cfg_* out,33,322.1,cfg_ring_valid,func SS,457.9,158.3,640,182.1,0
setup,u_engine1,rst_n,1,626.6,rst_n,func SS,189.0,154.4,250,61.0,0
setup,u_engine1,scan in,4,333.9,scan_in[2],func SS,464.6,171.5,620,155.4,0
setup,u_engine1,scan_out,4,279.6,scan_out[3],func SS,450.7,239.7,540,89.3,0
setup,u_engine2,hin_*,514,498.3,hin_data[393],func SS,287.7,184.0,600,312.3,0
setup,u_engine2,hout_*,514,208.6,hout_valid,func SS,552.0,209.3,590,38.0,0
setup,u_engine2,cfg_* in,14,450.2,cfg_freeze,func SS,315.0,204.8,490,175.0,0
setup,u_engine2,cfg_* out,33,293.3,cfg_ring_valid,func SS,506.6,170.0,640,133.4,0
setup,u_engine2,rst_n,1,642.4,rst_n,func SS,171.8,155.8,250,78.2,0
setup,u_engine2,scan in,4,322.4,scan_in[2],func SS,454.4,193.2,620,165.6,0
setup,u_engine2,scan_out,4,362.2,scan_out[0],func SS,332.2,275.5,540,207.8,0
setup,u_engine3,hin_*,514,269.0,hin_data[3],func SS,468.8,232.3,600,131.2,0
setup,u_engine3,hout_*,450,336.7,hout_data[329],func SS,450.9,182.4,590,139.1,0
setup,u_engine3,cfg_* in,14,613.2,cfg_ring_read,func SS,181.6,168.3,490,308.4,0
setup,u_engine3,cfg_* out,33,649.0,cfg_ring_valid,func SS,160.4,156.0,640,479.6,0
setup,u_engine3,rst_n,1,644.7,rst_n,func SS,177.1,148.2,250,72.9,0
setup,u_engine3,scan in,4,356.3,scan_in[1],func SS,422.8,190.9,620,197.2,0
setup,u_engine3,scan_out,4,388.2,scan_out[3],func SS,343.5,238.3,540,196.5,0
hold,u_engine0,hin_*,450,45.2,hin_data[64],func FF,8.6,52.8,0,8.6,0
hold,u_engine0,hout_*,514,72.7,hout_data[497],func FF,40.0,60.8,-15,55.0,0
hold,u_engine0,cfg_* in,14,44.3,cfg_ring_address[5],func FF,9.8,43.2,0,9.8,0
hold,u_engine0,cfg_* out,33,76.0,cfg_ring_data[0],func SS,42.1,87.5,-15,57.1,0
hold,u_engine0,rst_n,1,49.8,rst_n,func FF,19.0,38.9,0,19.0,0
hold,u_engine0,scan in,4,141.8,scan_in[2],func FF,99.2,50.6,0,99.2,0
hold,u_engine0,scan_out,4,153.7,scan_out[2],func FF,91.7,69.9,0,91.7,0
hold,u_engine1,hin_*,514,64.8,hin_data[69],func FF,20.7,52.4,0,20.7,0
hold,u_engine1,hout_*,514,56.5,hout_data[240],func FF,31.1,33.5,-15,46.1,0
hold,u_engine1,cfg_* in,14,59.9,cfg_ring_read,func FF,23.2,44.6,0,23.2,0
hold,u_engine1,cfg_* out,33,92.5,cfg_ring_data[0],func FF,63.8,36.7,-15,78.8,0
hold,u_engine1,rst_n,1,58.9,rst_n,func FF,27.8,39.1,0,27.8,0
hold,u_engine1,scan in,4,166.7,scan_in[1],func FF,106.1,68.5,0,106.1,0
hold,u_engine1,scan_out,4,218.0,scan_out[0],func FF,137.4,88.6,0,137.4,0
hold,u_engine2,hin_*,514,48.0,hin_data[370],func FF,13.9,44.4,0,13.9,0
hold,u_engine2,hout_*,514,70.1,hout_data[47],func FF,41.5,38.2,-15,56.5,0
hold,u_engine2,cfg_* in,14,53.0,cfg_ring_address[6],func FF,18.8,42.2,0,18.8,0
hold,u_engine2,cfg_* out,33,93.9,cfg_ring_data[0],func FF,58.8,43.5,-15,73.8,0
hold,u_engine2,rst_n,1,51.6,rst_n,func FF,17.9,41.6,0,17.9,0
hold,u_engine2,scan in,4,162.8,scan_in[3],func FF,99.4,71.4,0,99.4,0
hold,u_engine2,scan_out,4,208.2,scan_out[1],func FF,147.7,68.5,0,147.7,0
hold,u_engine3,hin_*,514,55.7,hin_valid,func FF,16.4,89.5,0,16.4,0
hold,u_engine3,hout_*,450,42.5,hout_data[201],func SS,-3.6,79.3,-15,11.4,0
hold,u_engine3,cfg_* in,14,47.3,cfg_ring_address[1],func FF,13.2,42.1,0,13.2,0
hold,u_engine3,cfg_* out,33,60.0,cfg_ring_data[26],func FF,32.9,35.1,-15,47.9,0
hold,u_engine3,rst_n,1,53.2,rst_n,func FF,22.8,38.4,0,22.8,0
hold,u_engine3,scan in,4,144.9,scan_in[0],func FF,107.4,45.6,0,107.4,0
hold,u_engine3,scan_out,4,157.5,scan_out[2],func FF,97.3,68.1,0,97.3,0
