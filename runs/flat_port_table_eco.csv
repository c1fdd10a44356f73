check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,458.5,hin_data[446],func SS,332.5,179.0,600,267.5,0
setup,u_engine0,hout_*,514,324.3,hout_data[65],func SS,458.5,187.2,590,131.5,0
setup,u_engine0,cfg_* in,14,568.6,cfg_freeze,func SS,240.2,161.2,490,249.8,0
setup,u_engine0,cfg_* out,33,479.0,cfg_ring_valid,func SS,339.2,151.9,640,300.8,0
setup,u_engine0,rst_n,1,641.1,rst_n,func SS,163.2,165.6,250,86.8,0
setup,u_engine0,scan in,4,325.7,scan_in[1],func SS,449.0,195.3,620,171.0,0
setup,u_engine0,scan_out,4,373.1,scan_out[3],func SS,325.9,227.6,540,214.1,0
setup,u_engine1,hin_*,514,341.9,hin_data[281],func SS,447.9,180.2,600,152.1,0
setup,u_engine1,hout_*,514,494.8,hout_valid,func SS,289.4,185.8,590,300.6,0
setup,u_engine1,cfg_* in,14,453.1,cfg_freeze,func SS,346.8,170.1,490,143.2,0
setup,u_engine1,cfg_* out,33,333.0,cfg_ring_valid,func SS,475.1,161.9,640,164.9,0
setup,u_engine1,rst_n,1,639.2,rst_n,func SS,170.9,159.9,250,79.1,0
setup,u_engine1,scan in,4,326.3,scan_in[1],func SS,460.8,182.9,620,159.2,0
setup,u_engine1,scan_out,4,229.4,scan_out[2],func SS,424.3,316.3,540,115.7,0
setup,u_engine2,hin_*,514,508.9,hin_data[394],func SS,314.7,141.0,600,285.3,0
setup,u_engine2,hout_*,514,313.1,hout_data[468],func SS,466.8,167.6,590,123.2,0
setup,u_engine2,cfg_* in,14,492.3,cfg_freeze,func SS,290.6,187.1,490,199.4,0
setup,u_engine2,cfg_* out,33,323.6,cfg_ring_valid,func SS,469.7,176.7,640,170.3,0
setup,u_engine2,rst_n,1,638.2,rst_n,func SS,164.2,167.6,250,85.8,0
setup,u_engine2,scan in,4,389.2,scan_in[0],func SS,425.6,148.6,620,194.4,0
setup,u_engine2,scan_out,4,310.1,scan_out[2],func SS,330.3,329.7,540,209.7,0
setup,u_engine3,hin_*,514,361.9,hin_data[142],func SS,457.5,142.6,600,142.5,0
setup,u_engine3,hout_*,450,335.8,hout_data[15],func SS,458.0,174.4,590,132.0,0
setup,u_engine3,cfg_* in,14,591.8,cfg_ring_address[4],func SS,200.6,147.1,490,289.4,0
setup,u_engine3,cfg_* out,33,668.2,cfg_ring_valid,func SS,147.7,154.1,640,492.3,0
setup,u_engine3,rst_n,1,622.0,rst_n,func SS,186.7,161.2,250,63.3,0
setup,u_engine3,scan in,4,296.1,scan_in[3],func SS,463.5,210.4,620,156.5,0
setup,u_engine3,scan_out,4,419.2,scan_out[1],func SS,251.0,261.8,540,289.0,0
hold,u_engine0,hin_*,450,44.2,hin_data[14],func FF,13.4,43.7,0,13.4,0
hold,u_engine0,hout_*,514,46.5,hout_data[73],func SS,-0.3,96.5,-15,14.7,0
hold,u_engine0,cfg_* in,14,49.8,cfg_ring_address[2],func FF,19.2,38.7,0,19.2,0
hold,u_engine0,cfg_* out,33,58.4,cfg_ring_data[0],func SS,29.1,79.8,-15,44.1,0
hold,u_engine0,rst_n,1,54.5,rst_n,func FF,18.7,43.8,0,18.7,0
hold,u_engine0,scan in,4,155.5,scan_in[3],func FF,81.4,82.1,0,81.4,0
hold,u_engine0,scan_out,4,184.7,scan_out[2],func FF,104.5,101.0,0,104.5,0
hold,u_engine1,hin_*,514,54.3,hin_data[14],func FF,15.5,53.3,0,15.5,0
hold,u_engine1,hout_*,514,39.6,hout_data[395],func SS,-0.8,76.2,-15,14.2,0
hold,u_engine1,cfg_* in,14,45.3,cfg_ring_read,func FF,17.0,36.3,0,17.0,0
hold,u_engine1,cfg_* out,33,65.2,cfg_ring_data[0],func FF,40.8,32.4,-15,55.8,0
hold,u_engine1,rst_n,1,53.1,rst_n,func FF,18.6,42.6,0,18.6,0
hold,u_engine1,scan in,4,185.1,scan_in[2],func FF,152.8,40.3,0,152.8,0
hold,u_engine1,scan_out,4,195.4,scan_out[0],func FF,128.7,74.6,0,128.7,0
hold,u_engine2,hin_*,514,40.0,hin_data[350],func FF,7.9,41.8,0,7.9,0
hold,u_engine2,hout_*,514,59.9,hout_data[5],func SS,31.3,76.5,-15,46.3,0
hold,u_engine2,cfg_* in,14,43.5,cfg_ring_address[6],func FF,16.1,35.4,0,16.1,0
hold,u_engine2,cfg_* out,33,76.1,cfg_ring_data[0],func FF,51.6,32.5,-15,66.6,0
hold,u_engine2,rst_n,1,51.6,rst_n,func FF,16.2,43.5,0,16.2,0
hold,u_engine2,scan in,4,146.5,scan_in[3],func FF,93.9,60.6,0,93.9,0
hold,u_engine2,scan_out,4,196.6,scan_out[0],func FF,130.8,73.8,0,130.8,0
hold,u_engine3,hin_*,514,56.6,hin_valid,func FF,20.8,99.7,0,20.8,0
hold,u_engine3,hout_*,450,35.2,hout_data[201],func SS,-4.1,78.5,-15,10.9,0
hold,u_engine3,cfg_* in,14,48.1,cfg_ring_address[1],func FF,19.3,36.8,0,19.3,0
hold,u_engine3,cfg_* out,33,39.7,cfg_ring_data[3],func SS,2.5,71.7,-15,17.5,0
hold,u_engine3,rst_n,1,65.1,rst_n,func FF,29.3,43.8,0,29.3,0
hold,u_engine3,scan in,4,142.7,scan_in[0],func FF,87.4,63.3,0,87.4,0
hold,u_engine3,scan_out,4,153.4,scan_out[0],func FF,95.7,75.5,0,95.7,0
