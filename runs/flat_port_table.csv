check,instance,group,ports,slack,port,scene,outside,inside,budget,margin,over
setup,u_engine0,hin_*,450,503.0,hin_data[185],func SS,283.6,165.0,600,316.4,0
setup,u_engine0,hout_*,514,308.3,hout_valid,func SS,452.5,190.0,590,137.5,0
setup,u_engine0,cfg_* in,14,583.8,cfg_freeze,func SS,239.8,146.5,490,250.2,0
setup,u_engine0,cfg_* out,33,527.6,cfg_ring_valid,func SS,280.2,162.3,640,359.8,0
setup,u_engine0,rst_n,1,632.6,rst_n,func SS,170.1,167.3,250,79.9,0
setup,u_engine0,scan in,4,393.7,scan_in[0],func SS,409.1,156.1,620,210.9,0
setup,u_engine0,scan_out,4,306.4,scan_out[1],func SS,368.3,295.3,540,171.7,0
setup,u_engine1,hin_*,514,344.4,hin_data[13],func SS,431.7,193.9,600,168.3,0
setup,u_engine1,hout_*,514,458.1,hout_data[394],func SS,296.2,215.8,590,293.8,0
setup,u_engine1,cfg_* in,14,511.7,cfg_freeze,func SS,306.1,152.1,490,183.9,0
setup,u_engine1,cfg_* out,33,339.4,cfg_ring_data[29],func SS,449.0,181.6,640,191.0,0
setup,u_engine1,rst_n,1,628.2,rst_n,func SS,182.7,159.0,250,67.3,0
setup,u_engine1,scan in,4,352.7,scan_in[3],func SS,438.5,178.8,620,181.5,0
setup,u_engine1,scan_out,4,313.6,scan_out[1],func SS,358.6,297.9,540,181.4,0
setup,u_engine2,hin_*,514,449.9,hin_data[394],func SS,369.3,150.8,600,230.7,0
setup,u_engine2,hout_*,514,267.5,hout_data[440],func SS,458.1,178.4,590,131.9,0
setup,u_engine2,cfg_* in,14,540.2,cfg_freeze,func SS,263.2,166.6,490,226.8,0
setup,u_engine2,cfg_* out,33,261.5,cfg_ring_data[4],func SS,532.9,175.6,640,107.1,0
setup,u_engine2,rst_n,1,660.4,rst_n,func SS,158.0,151.7,250,92.0,0
setup,u_engine2,scan in,4,354.3,scan_in[1],func SS,426.5,189.1,620,193.5,0
setup,u_engine2,scan_out,4,355.6,scan_out[2],func SS,364.9,249.5,540,175.1,0
setup,u_engine3,hin_*,514,379.0,hin_data[137],func SS,374.2,180.0,600,225.8,0
setup,u_engine3,hout_*,450,342.0,hout_data[49],func SS,442.2,185.8,590,147.8,0
setup,u_engine3,cfg_* in,14,573.5,cfg_ring_read,func SS,222.3,174.2,490,267.7,0
setup,u_engine3,cfg_* out,33,614.2,cfg_ring_valid,func SS,181.8,174.0,640,458.2,0
setup,u_engine3,rst_n,1,662.3,rst_n,func SS,151.7,156.0,250,98.3,0
setup,u_engine3,scan in,4,380.4,scan_in[2],func SS,426.4,163.2,620,193.6,0
setup,u_engine3,scan_out,4,374.0,scan_out[2],func SS,323.9,254.1,540,216.1,0
hold,u_engine0,hin_*,450,29.8,hin_data[152],func FF,3.4,34.4,0,3.4,0
hold,u_engine0,hout_*,514,69.4,hout_data[352],func SS,7.9,134.0,-15,22.9,0
hold,u_engine0,cfg_* in,14,44.1,cfg_ring_address[2],func FF,10.7,47.4,0,10.7,0
hold,u_engine0,cfg_* out,33,59.9,cfg_ring_data[0],func SS,25.3,84.9,-15,40.3,0
hold,u_engine0,rst_n,1,60.4,rst_n,func FF,17.8,50.6,0,17.8,0
hold,u_engine0,scan in,4,160.9,scan_in[2],func FF,104.1,64.8,0,104.1,0
hold,u_engine0,scan_out,4,175.4,scan_out[0],func FF,105.0,78.4,0,105.0,0
hold,u_engine1,hin_*,514,44.8,hin_data[68],func FF,13.9,38.9,0,13.9,0
hold,u_engine1,hout_*,514,55.4,hout_data[511],func SS,-17.3,153.2,-15,-2.3,1
hold,u_engine1,cfg_* in,14,70.1,cfg_ring_address[3],func FF,31.0,50.1,0,31.0,0
hold,u_engine1,cfg_* out,33,99.8,cfg_ring_data[0],func FF,63.1,44.6,-15,78.1,0
hold,u_engine1,rst_n,1,76.4,rst_n,func FF,31.4,53.0,0,31.4,0
hold,u_engine1,scan in,4,175.6,scan_in[2],func FF,124.3,59.3,0,124.3,0
hold,u_engine1,scan_out,4,212.3,scan_out[0],func FF,142.4,77.9,0,142.4,0
hold,u_engine2,hin_*,514,46.9,hin_data[380],func FF,16.2,46.4,0,16.2,0
hold,u_engine2,hout_*,514,86.5,hout_data[4],func SS,35.0,137.9,-15,50.0,0
hold,u_engine2,cfg_* in,14,56.8,cfg_ring_read,func FF,20.6,45.1,0,20.6,0
hold,u_engine2,cfg_* out,33,115.7,cfg_ring_data[0],func FF,89.3,34.4,-15,104.3,0
hold,u_engine2,rst_n,1,53.9,rst_n,func FF,17.3,44.6,0,17.3,0
hold,u_engine2,scan in,4,141.6,scan_in[3],func FF,102.3,47.4,0,102.3,0
hold,u_engine2,scan_out,4,206.4,scan_out[0],func FF,139.6,74.9,0,139.6,0
hold,u_engine3,hin_*,514,41.0,hin_data[444],func FF,9.6,47.4,0,9.6,0
hold,u_engine3,hout_*,450,66.7,hout_data[193],func FF,37.1,39.0,-15,52.1,0
hold,u_engine3,cfg_* in,14,41.6,cfg_ring_address[2],func FF,12.4,45.7,0,12.4,0
hold,u_engine3,cfg_* out,33,53.5,cfg_ring_data[15],func SS,26.3,76.3,-15,41.3,0
hold,u_engine3,rst_n,1,51.6,rst_n,func FF,12.5,47.0,0,12.5,0
hold,u_engine3,scan in,4,130.1,scan_in[1],func FF,94.3,54.4,0,94.3,0
hold,u_engine3,scan_out,4,171.8,scan_out[0],func FF,104.5,75.3,0,104.5,0
